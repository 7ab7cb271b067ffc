#include "atpg.h"

#include <zlib.h>

#include <algorithm>
#include <cctype>
#include <cstdarg>
#include <cstring>
#include <set>

std::string format(const char* pattern, ...) {
    char buffer[4096];
    va_list arguments;
    va_start(arguments, pattern);
    vsnprintf(buffer, sizeof buffer, pattern, arguments);
    va_end(arguments);
    return buffer;
}

// EXPRESSIONS
namespace {

struct ExpressionParser {
    const std::string& text;
    const std::map<std::string, int>& variables;
    size_t position = 0;
    Program program;

    void skip() {
        while (position < text.size() && isspace((unsigned char)text[position])) position++;
    }
    char peek() {
        skip();
        return position < text.size() ? text[position] : 0;
    }
    [[noreturn]] void fail(const std::string& why) {
        throw AtpgError("cannot read the Liberty function '" + text + "': " + why);
    }

    // or := xor ('+'|'|' xor)*, xor := and ('^' and)*, and := unary (('*'|'&'|juxtaposed) unary)*
    void parse_or() {
        parse_xor();
        while (peek() == '+' || peek() == '|') {
            position++;
            parse_xor();
            program.push_back(OP_OR);
        }
    }
    void parse_xor() {
        parse_and();
        while (peek() == '^') {
            position++;
            parse_and();
            program.push_back(OP_XOR);
        }
    }
    void parse_and() {
        parse_unary();
        for (;;) {
            char next = peek();
            if (next == '*' || next == '&') {
                position++;
                parse_unary();
            } else if (next == '(' || next == '!' || isalnum((unsigned char)next) || next == '_') {
                parse_unary();
            } else {
                break;
            }
            program.push_back(OP_AND);
        }
    }
    void parse_unary() {
        char next = peek();
        if (next == '!') {
            position++;
            parse_unary();
            program.push_back(OP_NOT);
            return;
        }
        if (next == '(') {
            position++;
            parse_or();
            if (peek() != ')') fail("unbalanced parenthesis");
            position++;
        } else if (isalnum((unsigned char)next) || next == '_') {
            size_t start = position;
            while (position < text.size() &&
                   (isalnum((unsigned char)text[position]) || text[position] == '_' || text[position] == '[' ||
                    text[position] == ']'))
                position++;
            std::string name = text.substr(start, position - start);
            if (name == "0") {
                program.push_back(OP_ZERO);
            } else if (name == "1") {
                program.push_back(OP_ONE);
            } else {
                auto found = variables.find(name);
                if (found == variables.end()) fail("unknown name " + name);
                program.push_back(found->second);
            }
        } else {
            fail("unexpected character");
        }
        while (peek() == '\'') {
            position++;
            program.push_back(OP_NOT);
        }
    }
};

}  // namespace

Program compile_expression(const std::string& text, const std::map<std::string, int>& variables) {
    ExpressionParser parser{text, variables};
    parser.parse_or();
    if (parser.peek() != 0) parser.fail("trailing text");
    return parser.program;
}

Word run_program(const Program& program, const Word* fanins) {
    Word stack[32];
    int top = 0;
    for (int op : program) {
        if (op >= 0) {
            stack[top++] = fanins[op];
            continue;
        }
        switch (op) {
        case OP_NOT:
            std::swap(stack[top - 1].one, stack[top - 1].zero);
            break;
        case OP_AND: {
            Word b = stack[--top], &a = stack[top - 1];
            a = {a.one & b.one, a.zero | b.zero};
            break;
        }
        case OP_OR: {
            Word b = stack[--top], &a = stack[top - 1];
            a = {a.one | b.one, a.zero & b.zero};
            break;
        }
        case OP_XOR: {
            Word b = stack[--top], &a = stack[top - 1];
            a = {(a.one & b.zero) | (a.zero & b.one), (a.one & b.one) | (a.zero & b.zero)};
            break;
        }
        case OP_ZERO:
            stack[top++] = {0, ~0ull};
            break;
        case OP_ONE:
            stack[top++] = {~0ull, 0};
            break;
        }
    }
    return stack[0];
}

// LIBERTY READER
namespace {

std::string read_file(const std::string& path) {
    gzFile file = gzopen(path.c_str(), "rb");
    if (!file) throw AtpgError(path + ": cannot open");
    std::string text;
    char buffer[1 << 16];
    int count;
    while ((count = gzread(file, buffer, sizeof buffer)) > 0) text.append(buffer, count);
    gzclose(file);
    if (count < 0) throw AtpgError(path + ": cannot read");
    return text;
}

struct Statement {
    enum Kind { SIMPLE, COMPLEX, GROUP, END, DONE } kind;
    std::string name, value;
    std::vector<std::string> arguments;
};

struct LibertyParser {
    const std::string& text;
    std::string path;
    size_t position = 0;

    [[noreturn]] void fail(const std::string& why) {
        size_t line = 1 + std::count(text.begin(), text.begin() + std::min(position, text.size()), '\n');
        throw AtpgError(format("%s:%zu: %s", path.c_str(), line, why.c_str()));
    }

    void skip() {
        for (;;) {
            while (position < text.size() && (isspace((unsigned char)text[position]) || text[position] == '\\'))
                position++;
            if (text.compare(position, 2, "/*") == 0) {
                size_t end = text.find("*/", position + 2);
                if (end == std::string::npos) fail("unterminated comment");
                position = end + 2;
            } else if (text.compare(position, 2, "//") == 0) {
                position = text.find('\n', position);
                if (position == std::string::npos) position = text.size();
            } else {
                return;
            }
        }
    }

    std::string word() {
        skip();
        if (position >= text.size()) fail("unexpected end of file");
        if (text[position] == '"') {
            std::string value;
            position++;
            while (position < text.size() && text[position] != '"') {
                if (text[position] == '\\' && position + 1 < text.size()) {
                    position++;
                    if (text[position] == '\n' || text[position] == '\r') {
                        position++;
                        continue;
                    }
                }
                value += text[position++];
            }
            if (position >= text.size()) fail("unterminated string");
            position++;
            return value;
        }
        size_t start = position;
        while (position < text.size() && !strchr(" \t\r\n(){}:;,\"", text[position])) position++;
        if (start == position) fail(format("unexpected '%c'", text[position]));
        return text.substr(start, position - start);
    }

    Statement next() {
        Statement statement;
        skip();
        if (position >= text.size()) return {Statement::DONE};
        if (text[position] == '}') {
            position++;
            return {Statement::END};
        }
        statement.name = word();
        skip();
        if (text[position] == ':') {
            position++;
            skip();
            size_t start = position;
            std::string value;
            while (position < text.size() && text[position] != ';' && text[position] != '\n') {
                if (text[position] == '"') {
                    value += word();
                } else {
                    value += text[position++];
                }
            }
            (void)start;
            if (position < text.size() && text[position] == ';') position++;
            while (!value.empty() && isspace((unsigned char)value.back())) value.pop_back();
            statement.kind = Statement::SIMPLE;
            statement.value = value;
            return statement;
        }
        if (text[position] != '(') fail("expected ':' or '(' after " + statement.name);
        position++;
        for (;;) {
            skip();
            if (text[position] == ')') {
                position++;
                break;
            }
            if (text[position] == ',') {
                position++;
                continue;
            }
            statement.arguments.push_back(word());
        }
        skip();
        if (position < text.size() && text[position] == '{') {
            position++;
            statement.kind = Statement::GROUP;
        } else {
            if (position < text.size() && text[position] == ';') position++;
            statement.kind = Statement::COMPLEX;
        }
        return statement;
    }

    void skip_group() {
        int depth = 1;
        while (depth && position < text.size()) {
            char c = text[position];
            if (c == '"') {
                word();
                continue;
            }
            if (c == '/' && position + 1 < text.size() && text[position + 1] == '*') {
                skip();
                continue;
            }
            if (c == '{') depth++;
            if (c == '}') depth--;
            position++;
        }
        if (depth) fail("group without its closing brace");
    }

    // Attributes of a group, its inner groups skipped, and the named inner groups read by a callback.
    template <typename Inner>
    std::map<std::string, std::string> group(Inner inner) {
        std::map<std::string, std::string> attributes;
        for (;;) {
            Statement statement = next();
            if (statement.kind == Statement::END) return attributes;
            if (statement.kind == Statement::DONE) fail("group without its closing brace");
            if (statement.kind == Statement::SIMPLE) attributes[statement.name] = statement.value;
            if (statement.kind == Statement::GROUP && !inner(statement)) skip_group();
        }
    }
};

std::string trim_quotes(std::string value) {
    while (!value.empty() && (value.back() == '"' || isspace((unsigned char)value.back()))) value.pop_back();
    size_t start = 0;
    while (start < value.size() && (value[start] == '"' || isspace((unsigned char)value[start]))) start++;
    return value.substr(start);
}

// The clock gate latch as a function of its other inputs while the clock is low, from its statetable.
std::string gate_function(const std::string& inputs, const std::string& table, const std::string& clock,
                          const std::string& cell) {
    std::vector<std::string> names;
    {
        std::string name;
        for (char c : inputs + " ") {
            if (isspace((unsigned char)c)) {
                if (!name.empty()) names.push_back(name);
                name.clear();
            } else {
                name += c;
            }
        }
    }
    std::string terms;
    size_t start = 0;
    while (start < table.size()) {
        size_t end = table.find(',', start);
        if (end == std::string::npos) end = table.size();
        std::string row = table.substr(start, end - start);
        start = end + 1;
        std::vector<std::string> fields;
        std::string field;
        for (char c : row + ":") {
            if (c == ':') {
                fields.push_back(field);
                field.clear();
            } else {
                field += c;
            }
        }
        if (fields.size() != 3) throw AtpgError(cell + ": cannot read statetable row '" + row + "'");
        std::vector<std::string> levels;
        std::string level;
        for (char c : fields[0] + " ") {
            if (isspace((unsigned char)c)) {
                if (!level.empty()) levels.push_back(level);
                level.clear();
            } else {
                level += c;
            }
        }
        std::string output = trim_quotes(fields[2]);
        if (levels.size() != names.size()) throw AtpgError(cell + ": statetable row '" + row + "' has wrong width");
        bool clock_low = true;
        std::string term;
        for (size_t i = 0; i < names.size(); i++) {
            if (names[i] == clock) {
                clock_low = levels[i] == "L";
                continue;
            }
            if (levels[i] == "-") continue;
            if (levels[i] != "L" && levels[i] != "H")
                throw AtpgError(cell + ": statetable level '" + levels[i] + "' not modelled");
            term += std::string(term.empty() ? "" : "*") + (levels[i] == "L" ? "!" : "") + names[i];
        }
        if (!clock_low) continue;
        if (output == "H") terms += std::string(terms.empty() ? "" : "+") + "(" + (term.empty() ? "1" : term) + ")";
        else if (output != "L") throw AtpgError(cell + ": statetable output '" + output + "' while the clock is low");
    }
    return terms.empty() ? "0" : terms;
}

}  // namespace

void Library::load(const std::vector<std::string>& files, const std::vector<std::string>& wanted) {
    std::set<std::string> missing(wanted.begin(), wanted.end());
    for (auto& name : wanted)
        if (cells.count(name)) missing.erase(name);
    for (const std::string& path : files) {
        if (missing.empty()) break;
        std::string text = read_file(path);
        LibertyParser parser{text, path};
        Statement library = parser.next();
        if (library.kind != Statement::GROUP || library.name != "library") parser.fail("no library group");
        std::map<std::string, int> bus_widths;
        parser.group([&](const Statement& statement) {
            if (statement.name == "type" && !statement.arguments.empty()) {
                auto attributes = parser.group([](const Statement&) { return false; });
                int from = atoi(attributes["bit_from"].c_str()), to = atoi(attributes["bit_to"].c_str());
                bus_widths[statement.arguments[0]] = std::abs(from - to) + 1;
                return true;
            }
            if (statement.name != "cell" || statement.arguments.empty() || !missing.count(statement.arguments[0]))
                return false;
            LibCell cell;
            cell.name = statement.arguments[0];
            cell.file = path;
            std::string table_inputs, table;
            auto add_pin = [&](const std::string& name, const std::map<std::string, std::string>& attributes) {
                LibPin pin;
                pin.name = name;
                auto direction = attributes.find("direction");
                std::string value = direction == attributes.end() ? "" : direction->second;
                if (value == "input") pin.direction = PIN_INPUT;
                else if (value == "output") pin.direction = PIN_OUTPUT;
                else if (value == "internal") return;
                else throw AtpgError(cell.name + ": pin " + name + " has direction '" + value + "'");
                auto function = attributes.find("function");
                if (function == attributes.end()) function = attributes.find("state_function");
                if (function != attributes.end()) pin.function = function->second;
                cell.pin_index[pin.name] = cell.pins.size();
                cell.pins.push_back(pin);
            };
            auto attributes = parser.group([&](const Statement& inner) {
                if (inner.name == "pin") {
                    auto pin_attributes = parser.group([](const Statement&) { return false; });
                    for (auto& name : inner.arguments) add_pin(name, pin_attributes);
                    return true;
                }
                if (inner.name == "bus" && !inner.arguments.empty()) {
                    auto bus_attributes = parser.group([](const Statement&) { return false; });
                    auto width = bus_widths.find(bus_attributes["bus_type"]);
                    if (width == bus_widths.end())
                        throw AtpgError(cell.name + ": bus " + inner.arguments[0] + " has no known type");
                    for (int bit = width->second - 1; bit >= 0; bit--)
                        add_pin(inner.arguments[0] + "[" + std::to_string(bit) + "]", bus_attributes);
                    return true;
                }
                if (inner.name == "ff" || inner.name == "latch") {
                    auto state = parser.group([](const Statement&) { return false; });
                    if (inner.arguments.size() != 2) throw AtpgError(cell.name + ": " + inner.name + " without two variables");
                    cell.state = inner.arguments[0];
                    cell.state_complement = inner.arguments[1];
                    if (inner.name == "ff") {
                        cell.kind = CELL_FLOP;
                        cell.next_state = state["next_state"];
                        cell.clocked_on = state["clocked_on"];
                        cell.clear = state["clear"];
                        cell.preset = state["preset"];
                        std::string both = trim_quotes(state["clear_preset_var1"]);
                        if (!both.empty()) cell.clear_preset = both[0];
                    } else {
                        cell.kind = CELL_LATCH;
                        cell.enable = state["enable"];
                        cell.data_in = state["data_in"];
                    }
                    return true;
                }
                if (inner.name == "statetable") {
                    auto state = parser.group([](const Statement&) { return false; });
                    if (inner.arguments.size() != 2) throw AtpgError(cell.name + ": statetable without its names");
                    table_inputs = inner.arguments[0];
                    table = state["table"];
                    cell.state = inner.arguments[1];
                    return true;
                }
                return false;
            });
            if (attributes.count("clock_gating_integrated_cell")) {
                cell.kind = CELL_GATE;
                std::string output_function;
                for (auto& pin : cell.pins)
                    if (pin.direction == PIN_OUTPUT) output_function = pin.function;
                for (auto& pin : cell.pins)
                    if (pin.direction == PIN_INPUT && output_function.find(pin.name) != std::string::npos)
                        cell.gate_clock = pin.name;
                if (cell.gate_clock.empty() || table.empty())
                    throw AtpgError(cell.name + ": clock gate without a clock pin or statetable");
                cell.gate_open = gate_function(table_inputs, table, cell.gate_clock, cell.name);
            }
            bool has_function = false;
            for (size_t i = 0; i < cell.pins.size(); i++) {
                if (cell.pins[i].direction == PIN_INPUT) cell.inputs.push_back(i);
                else {
                    cell.outputs.push_back(i);
                    if (!cell.pins[i].function.empty()) has_function = true;
                }
            }
            if (cell.kind == CELL_COMB && !has_function) cell.kind = CELL_MACRO;
            if (cell.kind == CELL_COMB && cell.inputs.size() == 1 && cell.outputs.size() == 1) {
                Program program = compile_expression(cell.pins[cell.outputs[0]].function,
                                                     {{cell.pins[cell.inputs[0]].name, 0}});
                Word input{2, 1};  // pattern 0 low, pattern 1 high
                Word output = run_program(program, &input);
                if ((output.one & 3) == 2 && (output.zero & 3) == 1) cell.buffer = 0;
                if ((output.one & 3) == 1 && (output.zero & 3) == 2) cell.buffer = 1;
            }
            cells[cell.name] = cell;
            missing.erase(cell.name);
            return true;
        });
    }
    if (!missing.empty()) {
        std::string names;
        for (auto& name : missing) names += " " + name;
        throw AtpgError("unknown cell (no Liberty cell of that name):" + names);
    }
}
