#include "atpg.h"

#include <algorithm>
#include <cctype>
#include <cstring>
#include <fstream>
#include <functional>
#include <set>
#include <sstream>

// VERILOG READER
namespace {

struct Instance {
    std::string type, name;
    std::vector<std::pair<std::string, std::vector<std::string>>> connections;
};

struct Module {
    std::string name, file;
    std::vector<std::string> ports;
    std::map<std::string, std::pair<int, int>> ranges;  // vectors among ports and wires
    std::map<std::string, bool> port_input;
    std::vector<Instance> instances;
};

struct VerilogReader {
    std::string text, path;
    size_t position = 0;
    std::map<std::string, Module>& modules;

    [[noreturn]] void fail(const std::string& why) {
        size_t line = 1 + std::count(text.begin(), text.begin() + std::min(position, text.size()), '\n');
        throw AtpgError(format("%s:%zu: %s", path.c_str(), line, why.c_str()));
    }

    void skip() {
        for (;;) {
            while (position < text.size() && isspace((unsigned char)text[position])) position++;
            if (text.compare(position, 2, "//") == 0) {
                position = text.find('\n', position);
                if (position == std::string::npos) position = text.size();
            } else if (text.compare(position, 2, "/*") == 0) {
                size_t end = text.find("*/", position);
                if (end == std::string::npos) fail("unterminated comment");
                position = end + 2;
            } else if (text.compare(position, 2, "(*") == 0) {
                size_t end = text.find("*)", position);
                if (end == std::string::npos) fail("unterminated attribute");
                position = end + 2;
            } else {
                return;
            }
        }
    }

    std::string token() {
        skip();
        if (position >= text.size()) return "";
        char c = text[position];
        if (c == '\\') {
            size_t start = ++position;
            while (position < text.size() && !isspace((unsigned char)text[position])) position++;
            return text.substr(start, position - start);
        }
        if (isalnum((unsigned char)c) || c == '_' || c == '$' || c == '\'') {
            size_t start = position;
            while (position < text.size() &&
                   (isalnum((unsigned char)text[position]) || strchr("_$'", text[position])))
                position++;
            return text.substr(start, position - start);
        }
        position++;
        return std::string(1, c);
    }

    void expect(const std::string& wanted) {
        std::string got = token();
        if (got != wanted) fail("expected '" + wanted + "', found '" + got + "'");
    }

    std::pair<int, int> range() {
        int high = atoi(token().c_str());
        expect(":");
        int low = atoi(token().c_str());
        expect("]");
        return {high, low};
    }

    std::vector<std::string> constant_bits(const std::string& value) {
        size_t quote = value.find('\'');
        int width = atoi(value.substr(0, quote).c_str());
        char base = tolower(value[quote + 1]);
        std::string digits = value.substr(quote + 2);
        if (base != 'b') fail("constant " + value + " is not binary");
        std::vector<std::string> bits;
        for (int i = 0; i < width; i++) {
            int from_end = width - 1 - i;
            char digit = from_end < (int)digits.size() ? digits[digits.size() - 1 - from_end] : '0';
            if (digit != '0' && digit != '1') fail("constant " + value + " is not 0 or 1");
            bits.push_back(digit == '0' ? "$0" : "$1");
        }
        return bits;
    }

    std::vector<std::string> expression(const Module& module) {
        std::string first = token();
        std::vector<std::string> bits;
        if (first == "{") {
            for (;;) {
                auto part = expression(module);
                bits.insert(bits.end(), part.begin(), part.end());
                std::string separator = token();
                if (separator == "}") break;
                if (separator != ",") fail("expected ',' or '}' in a concatenation");
            }
            return bits;
        }
        if (first.empty()) fail("unexpected end of file");
        if (isdigit((unsigned char)first[0])) return constant_bits(first);
        skip();
        if (text[position] == '[') {
            position++;
            int high = atoi(token().c_str());
            std::string next = token();
            if (next == "]") return {first + "[" + std::to_string(high) + "]"};
            if (next != ":") fail("cannot read a select of " + first);
            int low = atoi(token().c_str());
            expect("]");
            int step = high >= low ? -1 : 1;
            for (int bit = high;; bit += step) {
                bits.push_back(first + "[" + std::to_string(bit) + "]");
                if (bit == low) break;
            }
            return bits;
        }
        auto vector = module.ranges.find(first);
        if (vector == module.ranges.end()) return {first};
        int high = vector->second.first, low = vector->second.second, step = high >= low ? -1 : 1;
        for (int bit = high;; bit += step) {
            bits.push_back(first + "[" + std::to_string(bit) + "]");
            if (bit == low) break;
        }
        return bits;
    }

    void read() {
        for (;;) {
            std::string word = token();
            if (word.empty()) return;
            if (word != "module") fail("expected module, found '" + word + "'");
            Module module;
            module.name = token();
            module.file = path;
            std::string next = token();
            if (next == "(") {
                for (;;) {
                    std::string name = token();
                    if (name == ")") break;
                    if (name == ",") continue;
                    module.ports.push_back(name);
                }
                next = token();
            }
            if (next != ";") fail("expected ';' after the module header");
            for (;;) {
                std::string keyword = token();
                if (keyword == "endmodule") break;
                if (keyword.empty()) fail("module " + module.name + " without endmodule");
                if (keyword == "input" || keyword == "output" || keyword == "inout" || keyword == "wire") {
                    std::pair<int, int> bits{-1, -1};
                    skip();
                    if (text[position] == '[') {
                        position++;
                        bits = range();
                    }
                    for (;;) {
                        std::string name = token();
                        if (name == ";") break;
                        if (name == ",") continue;
                        if (bits.first >= 0) module.ranges[name] = bits;
                        if (keyword == "inout") fail("inout port " + name + " not modelled");
                        if (keyword != "wire") module.port_input[name] = keyword == "input";
                    }
                    continue;
                }
                if (keyword == "assign") fail("assign statements are not modelled");
                Instance instance;
                instance.type = keyword;
                instance.name = token();
                expect("(");
                for (;;) {
                    std::string dot = token();
                    if (dot == ")") break;
                    if (dot == ",") continue;
                    if (dot != ".") fail("only named connections are read (" + instance.name + ")");
                    std::string pin = token();
                    expect("(");
                    skip();
                    std::vector<std::string> bits;
                    if (text[position] != ')') bits = expression(module);
                    expect(")");
                    instance.connections.push_back({pin, bits});
                }
                expect(";");
                module.instances.push_back(std::move(instance));
            }
            modules[module.name] = std::move(module);
        }
    }
};

std::string bit_name(const std::string& name, int bit) { return name + "[" + std::to_string(bit) + "]"; }

std::vector<std::string> port_bits(const Module& module, const std::string& port) {
    auto vector = module.ranges.find(port);
    if (vector == module.ranges.end()) return {port};
    std::vector<std::string> bits;
    int high = vector->second.first, low = vector->second.second, step = high >= low ? -1 : 1;
    for (int bit = high;; bit += step) {
        bits.push_back(bit_name(port, bit));
        if (bit == low) break;
    }
    return bits;
}

}  // namespace

void read_design(Design& design, const std::vector<std::string>& netlists, const std::string& top,
                 Library& library, const std::vector<std::string>& lib_files) {
    std::map<std::string, Module> modules;
    for (auto& path : netlists) {
        std::ifstream stream(path);
        if (!stream) throw AtpgError(path + ": cannot open the netlist");
        std::stringstream buffer;
        buffer << stream.rdbuf();
        VerilogReader reader{buffer.str(), path, 0, modules};
        reader.read();
    }
    if (!modules.count(top)) throw AtpgError("no module " + top + " in the netlists");

    std::set<std::string> types;
    std::function<void(const std::string&)> collect = [&](const std::string& name) {
        for (auto& instance : modules[name].instances) {
            if (modules.count(instance.type)) collect(instance.type);
            else types.insert(instance.type);
        }
    };
    collect(top);
    library.load(lib_files, std::vector<std::string>(types.begin(), types.end()));

    design.top = top;
    std::unordered_map<std::string, int> net_index;
    auto net_of = [&](const std::string& name) {
        auto found = net_index.find(name);
        if (found != net_index.end()) return found->second;
        int id = design.net_names.size();
        design.net_names.push_back(name);
        net_index[name] = id;
        return id;
    };

    const Module& root = modules[top];
    for (auto& port : root.ports) {
        if (!root.port_input.count(port)) throw AtpgError("port " + port + " of " + top + " has no direction");
        for (auto& bit : port_bits(root, port)) {
            design.port_index[bit] = design.ports.size();
            design.ports.push_back({bit, root.port_input.at(port), net_of(bit)});
        }
    }

    std::function<void(const Module&, const std::string&, std::unordered_map<std::string, int>&)> expand =
        [&](const Module& module, const std::string& prefix, std::unordered_map<std::string, int>& scope) {
            auto local = [&](const std::string& name) {
                if (name == "$0" || name == "$1") return net_of(name);
                auto found = scope.find(name);
                if (found != scope.end()) return found->second;
                int id = net_of(prefix + name);
                scope[name] = id;
                return id;
            };
            for (auto& instance : module.instances) {
                std::string name = prefix + instance.name;
                auto child = modules.find(instance.type);
                if (child != modules.end()) {
                    std::unordered_map<std::string, int> inner;
                    for (auto& [pin, bits] : instance.connections) {
                        auto names = port_bits(child->second, pin);
                        if (!child->second.port_input.count(pin))
                            throw AtpgError(name + ": " + instance.type + " has no port " + pin);
                        if (names.size() != bits.size())
                            throw AtpgError(format("%s: port %s has %zu bits, %zu connected", name.c_str(), pin.c_str(),
                                                   names.size(), bits.size()));
                        for (size_t i = 0; i < bits.size(); i++) inner[names[i]] = local(bits[i]);
                    }
                    expand(child->second, name + "/", inner);
                    continue;
                }
                const LibCell& lib = library.cells.at(instance.type);
                Cell cell;
                cell.name = name;
                cell.lib = &lib;
                cell.nets.assign(lib.pins.size(), -1);
                for (auto& [pin, bits] : instance.connections) {
                    if (bits.empty()) continue;
                    int index = lib.pin(pin);
                    if (index >= 0 && bits.size() == 1) {
                        cell.nets[index] = local(bits[0]);
                        continue;
                    }
                    for (size_t i = 0; i < bits.size(); i++) {
                        int bit = lib.pin(bit_name(pin, bits.size() - 1 - i));
                        if (bit < 0) throw AtpgError(name + ": " + lib.name + " has no pin " + pin);
                        cell.nets[bit] = local(bits[i]);
                    }
                }
                if (design.cell_index.count(name)) throw AtpgError("two cells named " + name);
                design.cell_index[name] = design.cells.size();
                design.cells.push_back(std::move(cell));
            }
        };
    std::unordered_map<std::string, int> scope;
    for (auto& port : design.ports) scope[port.name] = port.net;
    expand(root, "", scope);

    int nets = design.net_names.size();
    design.driver.assign(nets, PinRef{-2, -1});
    design.loads.assign(nets, {});
    for (int value = 0; value < 2; value++) {
        auto found = net_index.find(value ? "$1" : "$0");
        if (found != net_index.end()) {
            design.constant_net[value] = found->second;
            design.driver[found->second] = {-3, value};
        }
    }
    auto drive = [&](int net, PinRef pin) {
        if (design.driver[net].cell != -2)
            throw AtpgError("net " + design.net_names[net] + " has more than one driver");
        design.driver[net] = pin;
    };
    for (size_t p = 0; p < design.ports.size(); p++) {
        if (design.ports[p].input) drive(design.ports[p].net, {-1, (int)p});
        else design.loads[design.ports[p].net].push_back({-1, (int)p});
    }
    for (size_t c = 0; c < design.cells.size(); c++) {
        const Cell& cell = design.cells[c];
        for (size_t pin = 0; pin < cell.nets.size(); pin++) {
            int net = cell.nets[pin];
            if (net < 0) continue;
            if (cell.lib->pins[pin].direction == PIN_OUTPUT) drive(net, {(int)c, (int)pin});
            else design.loads[net].push_back({(int)c, (int)pin});
        }
    }
}

std::string unit_of(const std::string& instance) {
    size_t slash = instance.find('/');
    if (slash != std::string::npos) {
        std::string tile = instance.substr(0, slash), rest = instance.substr(slash + 1);
        size_t underscore = tile.rfind('_');
        std::string group = underscore == std::string::npos ? tile : tile.substr(0, underscore) + "_*";
        return group + "/" + unit_of(rest);
    }
    size_t dot = instance.find('.');
    if (dot == std::string::npos) return "top";
    return instance.substr(0, dot);
}

// CLOCKS
namespace {

std::pair<std::string, bool> clock_pin(const LibCell& lib) {
    std::string expression;
    if (lib.kind == CELL_FLOP) expression = lib.clocked_on;
    else if (lib.kind == CELL_LATCH) expression = lib.enable;
    else if (lib.kind == CELL_GATE) return {lib.gate_clock, false};
    std::string name;
    bool inverted = false;
    for (char c : expression) {
        if (c == '!') inverted = !inverted;
        else if (!isspace((unsigned char)c) && c != '(' && c != ')') name += c;
    }
    if (lib.pin(name) < 0) throw AtpgError(lib.name + ": clock expression '" + expression + "' not modelled");
    return {name, inverted};
}

}  // namespace

std::vector<ClockInfo> trace_clocks(const Design& design) {
    std::vector<ClockInfo> clocks(design.cells.size());
    std::unordered_map<int, ClockInfo> cache;  // by net
    std::function<ClockInfo(int, int)> trace = [&](int net, int depth) -> ClockInfo {
        auto found = cache.find(net);
        if (found != cache.end()) return found->second;
        if (depth > 200) throw AtpgError("clock net " + design.net_names[net] + " does not reach a port");
        PinRef driver = design.driver[net];
        ClockInfo info;
        if (driver.cell == -1) {
            info.root_port = driver.pin;
            info.path.push_back(driver);
        } else if (driver.cell < 0) {
            throw AtpgError("clock net " + design.net_names[net] + " has no driver");
        } else {
            const Cell& cell = design.cells[driver.cell];
            int through = -1;
            bool inverted = false, gate = false;
            if (cell.lib->kind == CELL_COMB && cell.lib->buffer >= 0) {
                through = cell.lib->inputs[0];
                inverted = cell.lib->buffer == 1;
            } else if (cell.lib->kind == CELL_GATE) {
                through = cell.lib->pin(cell.lib->gate_clock);
                gate = true;
            } else {
                throw AtpgError("clock net " + design.net_names[net] + " is driven through " + cell.name + " (" +
                                cell.lib->name + ")");
            }
            if (cell.nets[through] < 0) throw AtpgError(cell.name + " has no clock input");
            info = trace(cell.nets[through], depth + 1);
            info.inverted ^= inverted;
            if (gate) info.gates.push_back(driver.cell);
            info.path.push_back({driver.cell, through});
            info.path.push_back(driver);
        }
        cache[net] = info;
        return info;
    };
    for (size_t c = 0; c < design.cells.size(); c++) {
        const Cell& cell = design.cells[c];
        if (cell.lib->kind == CELL_COMB) continue;
        // A macro clocked from a traceable tree gets its gates, so that the memory model knows its edges.
        if (cell.lib->kind == CELL_MACRO) {
            int index = cell.lib->pin("clk");
            if (index < 0 || cell.nets[index] < 0) continue;
            try {
                clocks[c] = trace(cell.nets[index], 0);
                clocks[c].path.push_back({(int)c, index});
            } catch (const AtpgError&) {
                clocks[c] = ClockInfo{};
            }
            continue;
        }
        auto [pin, inverted] = clock_pin(*cell.lib);
        int index = cell.lib->pin(pin);
        if (cell.nets[index] < 0) throw AtpgError(cell.name + ": clock pin " + pin + " is not connected");
        clocks[c] = trace(cell.nets[index], 0);
        clocks[c].inverted ^= inverted;
        clocks[c].path.push_back({(int)c, index});
    }
    return clocks;
}

// SCAN CHAINS
namespace {

struct ChainLine {
    std::string kind, capture, cell_type, instance, tile;
    int position = 0, inverted = 0, tile_chain = 0, length = 0, lockups = 0, line = 0;
};

struct ChainHeader {
    int index = 0, length = 0, lockups = 0, out_inverted = 0, line = 0;
    std::string scan_in, scan_out, clock;
    std::vector<ChainLine> elements;
};

bool whole_number(const std::string& text) {
    return !text.empty() && std::all_of(text.begin(), text.end(), [](char c) { return isdigit((unsigned char)c); });
}

std::vector<ChainHeader> parse_chain_file(const std::string& path) {
    std::ifstream stream(path);
    if (!stream) throw AtpgError(path + ": cannot open the chain definitions");
    std::vector<ChainHeader> chains;
    std::string line;
    int number = 0;
    while (std::getline(stream, line)) {
        number++;
        if (line.empty() || line[0] == '#') continue;
        std::istringstream words(line);
        std::vector<std::string> fields;
        for (std::string field; words >> field;) fields.push_back(field);
        if (fields.empty()) continue;
        auto garbled = [&]() { return AtpgError(format("%s:%d: cannot read chain line '%s'", path.c_str(), number, line.c_str())); };
        if (fields[0] == "chain") {
            if (fields.size() != 14 || fields[2] != "scan_in" || fields[4] != "scan_out" || fields[6] != "clock" ||
                fields[8] != "length" || fields[10] != "lockups" || fields[12] != "scan_out_inverted" ||
                !whole_number(fields[1]) || !whole_number(fields[9]) || !whole_number(fields[11]) ||
                (fields[13] != "0" && fields[13] != "1"))
                throw garbled();
            ChainHeader header;
            header.index = std::stoi(fields[1]);
            header.scan_in = fields[3];
            header.scan_out = fields[5];
            header.clock = fields[7];
            header.length = std::stoi(fields[9]);
            header.lockups = std::stoi(fields[11]);
            header.out_inverted = fields[13] == "1";
            header.line = number;
            if (header.index != (int)chains.size()) throw garbled();
            chains.push_back(header);
            continue;
        }
        if (chains.empty() || !whole_number(fields[0])) throw garbled();
        ChainLine element;
        element.position = std::stoi(fields[0]);
        element.kind = fields.size() > 1 ? fields[1] : "";
        element.line = number;
        if (element.kind == "flop" || element.kind == "lockup") {
            if (fields.size() != 6 || (fields[3] != "0" && fields[3] != "1")) throw garbled();
            element.capture = fields[2];
            element.inverted = fields[3] == "1";
            element.cell_type = fields[4];
            element.instance = fields[5];
        } else if (element.kind == "segment") {
            if (fields.size() != 10 || (fields[2] != "0" && fields[2] != "1") || fields[4] != "chain" ||
                fields[6] != "length" || fields[8] != "lockups" || !whole_number(fields[5]) ||
                !whole_number(fields[7]) || !whole_number(fields[9]))
                throw garbled();
            element.inverted = fields[2] == "1";
            element.tile = fields[3];
            element.tile_chain = std::stoi(fields[5]);
            element.length = std::stoi(fields[7]);
            element.lockups = std::stoi(fields[9]);
        } else {
            throw garbled();
        }
        if (element.position != (int)chains.back().elements.size())
            throw AtpgError(format("%s:%d: cannot read chain line '%s': position %d out of order, %zu expected", path.c_str(),
                                   number, line.c_str(), element.position, chains.back().elements.size()));
        chains.back().elements.push_back(element);
    }
    if (chains.empty()) throw AtpgError(path + ": no chains");
    return chains;
}

struct Expected {
    std::string instance, cell_type, capture, origin;
    bool lockup;
    int inverted;
};

}  // namespace

ScanInfo read_chains(const Design& design, const std::string& chain_file, const std::string& tile_chain_file,
                     const std::vector<ClockInfo>& clocks) {
    ScanInfo scan;
    auto headers = parse_chain_file(chain_file);
    std::vector<ChainHeader> tile_headers;
    if (!tile_chain_file.empty()) tile_headers = parse_chain_file(tile_chain_file);
    scan.chain_of_cell.assign(design.cells.size(), -1);
    scan.position_of_cell.assign(design.cells.size(), -1);

    // scan_en tree and its shift values
    auto port = design.port_index.find("scan_en");
    if (port == design.port_index.end()) throw AtpgError("no scan_en port");
    std::vector<int> tree_value(design.net_names.size(), -1);
    {
        std::vector<std::pair<int, int>> stack{{design.ports[port->second].net, 1}};
        scan.scan_enable_tree.push_back({-1, port->second});
        scan.scan_enable_shift.push_back(1);
        while (!stack.empty()) {
            auto [net, value] = stack.back();
            stack.pop_back();
            if (tree_value[net] >= 0) continue;
            tree_value[net] = value;
            for (auto load : design.loads[net]) {
                scan.scan_enable_tree.push_back(load);
                scan.scan_enable_shift.push_back(value);
                if (load.cell < 0) continue;
                const Cell& cell = design.cells[load.cell];
                if (cell.lib->kind == CELL_COMB && cell.lib->buffer >= 0) {
                    int output = cell.lib->outputs[0];
                    scan.scan_enable_tree.push_back({load.cell, output});
                    scan.scan_enable_shift.push_back(value ^ cell.lib->buffer);
                    if (cell.nets[output] >= 0) stack.push_back({cell.nets[output], value ^ cell.lib->buffer});
                }
            }
        }
    }

    // Follow a net through buffers, inverters and scan_out gates to the next scan input.
    struct Reached {
        PinRef pin;
        int inverted;
        std::vector<PinRef> path;
    };
    std::vector<int> gate_marks(design.cells.size(), 0);
    auto follow = [&](int start, int inverted, const std::string& where) {
        std::vector<Reached> found;
        std::vector<std::tuple<int, int, std::vector<PinRef>>> stack{{start, inverted, {}}};
        std::set<int> visited;
        while (!stack.empty()) {
            auto [net, parity, path] = stack.back();
            stack.pop_back();
            if (!visited.insert(net).second) continue;
            for (auto load : design.loads[net]) {
                if (load.cell < 0) {
                    if (design.ports[load.pin].name.rfind("scan_out[", 0) == 0) found.push_back({load, parity, path});
                    continue;
                }
                const Cell& cell = design.cells[load.cell];
                const LibCell& lib = *cell.lib;
                const std::string& pin = lib.pins[load.pin].name;
                if (lib.kind == CELL_FLOP && pin == "SI") {
                    found.push_back({load, parity, path});
                } else if (lib.kind == CELL_LATCH && lib.data_in.find(pin) != std::string::npos) {
                    found.push_back({load, parity, path});
                } else if (lib.kind == CELL_COMB && lib.outputs.size() == 1) {
                    int output = lib.outputs[0];
                    if (cell.nets[output] < 0) continue;
                    int through = -1;
                    if (lib.buffer >= 0) {
                        through = lib.buffer;
                    } else {
                        // a gate whose other inputs all come from the scan_en tree
                        std::map<std::string, int> names;
                        std::vector<Word> values(lib.inputs.size());
                        bool gated = true;
                        for (size_t i = 0; i < lib.inputs.size(); i++) {
                            int other = lib.inputs[i];
                            names[lib.pins[other].name] = i;
                            if (other == load.pin) {
                                values[i] = {2, 1};
                                continue;
                            }
                            int other_net = cell.nets[other];
                            if (other_net < 0 || tree_value[other_net] < 0) {
                                gated = false;
                                break;
                            }
                            values[i] = tree_value[other_net] ? Word{3, 0} : Word{0, 3};
                        }
                        if (!gated) continue;
                        Word output_value = run_program(compile_expression(lib.pins[output].function, names), values.data());
                        if ((output_value.one & 3) == 2 && (output_value.zero & 3) == 1) through = 0;
                        else if ((output_value.one & 3) == 1 && (output_value.zero & 3) == 2) through = 1;
                        else continue;
                        gate_marks[load.cell] = 1;
                    }
                    auto next_path = path;
                    next_path.push_back(load);
                    next_path.push_back({load.cell, output});
                    stack.push_back({cell.nets[output], parity ^ through, next_path});
                }
            }
        }
        if (found.size() != 1) {
            std::string names;
            for (auto& reached : found)
                names += " " + (reached.pin.cell < 0 ? design.ports[reached.pin.pin].name : design.cells[reached.pin.cell].name);
            throw AtpgError(where + ": the scan path reaches" + (names.empty() ? " nothing" : names));
        }
        return found[0];
    };

    for (auto& header : headers) {
        std::string where = format("%s:%d: chain %d", chain_file.c_str(), header.line, header.index);
        std::vector<Expected> expected;
        int lockups = 0;
        for (auto& element : header.elements) {
            if (element.kind != "segment") {
                expected.push_back({element.instance, element.cell_type, element.capture,
                                    format("%s:%d", chain_file.c_str(), element.line), element.kind == "lockup",
                                    element.inverted});
                lockups += element.kind == "lockup";
                continue;
            }
            if (element.tile_chain >= (int)tile_headers.size())
                throw AtpgError(format("%s:%d: segment names tile chain %d, which the tile definitions lack",
                                       chain_file.c_str(), element.line, element.tile_chain));
            const ChainHeader& tile = tile_headers[element.tile_chain];
            if (tile.length != element.length || tile.lockups != element.lockups)
                throw AtpgError(format("%s:%d: segment length or lockups differ from tile chain %d",
                                       chain_file.c_str(), element.line, element.tile_chain));
            for (auto& inner : tile.elements) {
                if (inner.kind == "segment") throw AtpgError(tile_chain_file + ": a segment inside a tile chain");
                expected.push_back({element.tile + "/" + inner.instance, inner.cell_type, inner.capture,
                                    format("%s:%d", tile_chain_file.c_str(), inner.line), inner.kind == "lockup",
                                    inner.inverted ^ element.inverted});
                lockups += inner.kind == "lockup";
            }
        }
        Chain chain;
        chain.index = header.index;
        chain.scan_in = header.scan_in;
        chain.scan_out = header.scan_out;
        auto in_port = design.port_index.find(header.scan_in), out_port = design.port_index.find(header.scan_out);
        if (in_port == design.port_index.end() || out_port == design.port_index.end())
            throw AtpgError(where + ": no port " + header.scan_in + " or " + header.scan_out);
        chain.scan_in_port = in_port->second;
        chain.scan_out_port = out_port->second;
        scan.scan_path.push_back({-1, chain.scan_in_port});
        scan.scan_path_chain.push_back(chain.index);
        scan.scan_path.push_back({-1, chain.scan_out_port});
        scan.scan_path_chain.push_back(chain.index);

        int net = design.ports[chain.scan_in_port].net;
        int parity = 0;
        for (auto& element : expected) {
            Reached reached = follow(net, parity, where);
            auto found = design.cell_index.find(element.instance);
            if (found == design.cell_index.end())
                throw AtpgError(element.origin + ": no cell " + element.instance + " in the netlist");
            int c = found->second;
            const Cell& cell = design.cells[c];
            if (reached.pin.cell != c)
                throw AtpgError(element.origin + ": the netlist reaches " +
                                (reached.pin.cell < 0 ? design.ports[reached.pin.pin].name : design.cells[reached.pin.cell].name) +
                                ", the chain names " + element.instance);
            if (cell.lib->name != element.cell_type)
                throw AtpgError(element.origin + ": " + element.instance + " is " + cell.lib->name + ", the chain says " +
                                element.cell_type);
            if ((cell.lib->kind == CELL_LATCH) != element.lockup)
                throw AtpgError(element.origin + ": " + element.instance + " is not a " + (element.lockup ? "latch" : "flop"));
            if (reached.inverted != element.inverted)
                throw AtpgError(format("%s: %s has scan input polarity %d, the chain says %d", element.origin.c_str(),
                                       element.instance.c_str(), reached.inverted, element.inverted));
            const ClockInfo& clock = clocks[c];
            std::string capture = element.lockup ? (clock.inverted ? "low" : "high") : (clock.inverted ? "fall" : "rise");
            if (capture != element.capture)
                throw AtpgError(element.origin + ": " + element.instance + " captures on " + capture + ", the chain says " +
                                element.capture);
            if (design.ports[clock.root_port].name != header.clock)
                throw AtpgError(element.origin + ": " + element.instance + " is clocked from " +
                                design.ports[clock.root_port].name);
            if (!element.lockup && clock.inverted) throw AtpgError(element.origin + ": falling-edge scan flops not modelled");
            if (scan.chain_of_cell[c] >= 0) throw AtpgError(element.origin + ": " + element.instance + " is in two chains");
            scan.chain_of_cell[c] = chain.index;
            for (auto& pin : reached.path) {
                scan.scan_path.push_back(pin);
                scan.scan_path_chain.push_back(chain.index);
            }
            scan.scan_path.push_back(reached.pin);
            scan.scan_path_chain.push_back(chain.index);
            chain.elements.push_back({c, element.lockup, (bool)element.inverted});

            // the output that carries the scan data on, and its polarity
            const LibCell& lib = *cell.lib;
            int carried = -1, output_parity = 0;
            std::map<std::string, int> names;
            std::vector<Word> values;
            for (size_t i = 0; i < lib.pins.size(); i++) {
                names[lib.pins[i].name] = i;
                values.push_back(Word{0, 0});
            }
            std::string data = element.lockup ? lib.data_in : lib.next_state;
            for (size_t i = 0; i < lib.pins.size(); i++) {
                const std::string& name = lib.pins[i].name;
                if (name == "SE") values[i] = {3, 0};
                else if (name == "SI" || (element.lockup && lib.data_in.find(name) != std::string::npos)) values[i] = {2, 1};
                else values[i] = {1, 2};  // other inputs differ between the two patterns
            }
            Word stored = run_program(compile_expression(data, names), values.data());
            for (int output : lib.outputs) {
                if (cell.nets[output] < 0) continue;
                Word state[2] = {stored, {stored.zero, stored.one}};
                Word value = run_program(compile_expression(lib.pins[output].function,
                                                            {{lib.state, 0}, {lib.state_complement, 1}}),
                                         state);
                if ((value.one & 3) == 2 && (value.zero & 3) == 1) output_parity = 0;
                else if ((value.one & 3) == 1 && (value.zero & 3) == 2) output_parity = 1;
                else continue;
                carried = output;
                break;
            }
            if (carried < 0) throw AtpgError(element.origin + ": " + element.instance + " drives no output that follows its scan input");
            if (element.lockup) {
                for (size_t i = 0; i < lib.pins.size(); i++) {
                    scan.scan_path.push_back({c, (int)i});
                    scan.scan_path_chain.push_back(chain.index);
                }
            } else {
                scan.scan_path.push_back({c, carried});
                scan.scan_path_chain.push_back(chain.index);
                scan.position_of_cell[c] = chain.flops.size();
                chain.flops.push_back(c);
                chain.flop_inverted.push_back(element.inverted);
            }
            net = cell.nets[carried];
            parity = element.inverted ^ output_parity;
        }
        Reached last = follow(net, parity, where);
        if (last.pin.cell != -1 || last.pin.pin != chain.scan_out_port)
            throw AtpgError(where + ": the scan path ends at " +
                            (last.pin.cell < 0 ? design.ports[last.pin.pin].name : design.cells[last.pin.cell].name) +
                            ", not at " + header.scan_out);
        for (auto& pin : last.path) {
            scan.scan_path.push_back(pin);
            scan.scan_path_chain.push_back(chain.index);
        }
        chain.out_inverted = last.inverted;
        if (last.inverted != header.out_inverted)
            throw AtpgError(format("%s: scan_out polarity %d, the chain says %d", where.c_str(), last.inverted, header.out_inverted));
        if ((int)chain.flops.size() != header.length || lockups != header.lockups)
            throw AtpgError(format("%s: %zu flops and %d lockups, the header says %d and %d", where.c_str(),
                                   chain.flops.size(), lockups, header.length, header.lockups));
        scan.chains.push_back(std::move(chain));
    }
    for (size_t c = 0; c < design.cells.size(); c++)
        if (gate_marks[c]) scan.scan_out_gates.push_back(c);
    return scan;
}
