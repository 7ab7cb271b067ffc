#include "model.h"

#include <algorithm>
#include <atomic>
#include <set>
#include <thread>

void parallel_for(int count, int threads, const std::function<void(int, int)>& body) {
    std::atomic<int> next{0};
    auto worker = [&](int thread) {
        for (int item; (item = next.fetch_add(1)) < count;) body(item, thread);
    };
    if (threads <= 1) {
        worker(0);
        return;
    }
    std::vector<std::thread> pool;
    for (int t = 0; t < threads; t++) pool.emplace_back(worker, t);
    for (auto& thread : pool) thread.join();
}

// MODEL
namespace {

struct Builder {
    std::vector<uint8_t> kind, constant;
    std::vector<int> program;
    std::vector<std::vector<int>> fanins;
    std::vector<Program> programs;
    std::map<Program, int> program_ids;
    std::vector<int> cell;
    std::map<int, std::string> labels;
    int current_cell = -1;

    int add(uint8_t node_kind, uint8_t value = 0, const std::string& label = "") {
        if (!label.empty()) labels[kind.size()] = label;
        cell.push_back(current_cell);
        kind.push_back(node_kind);
        constant.push_back(value);
        program.push_back(-1);
        fanins.push_back({});
        return kind.size() - 1;
    }
    int program_id(const Program& code) {
        auto found = program_ids.find(code);
        if (found != program_ids.end()) return found->second;
        programs.push_back(code);
        program_ids[code] = programs.size() - 1;
        return programs.size() - 1;
    }
    int gate(const Program& code, std::vector<int> inputs) {
        int node = add(NODE_GATE);
        program[node] = program_id(code);
        fanins[node] = std::move(inputs);
        return node;
    }
    void set_gate(int node, const Program& code, std::vector<int> inputs) {
        program[node] = program_id(code);
        fanins[node] = std::move(inputs);
    }
};

// A function of the state variable and its complement, over one fanin (the state).
Program state_program(const LibCell& lib, const std::string& function) {
    Program code = compile_expression(function, {{lib.state, 0}, {lib.state_complement, 1}});
    Program result;
    for (int op : code) {
        if (op == 1) {
            result.push_back(0);
            result.push_back(OP_NOT);
        } else {
            result.push_back(op);
        }
    }
    return result;
}

std::set<std::string> names_in(const std::string& expression) {
    std::set<std::string> names;
    std::string name;
    for (char c : expression + " ") {
        if (isalnum((unsigned char)c) || c == '_') {
            name += c;
        } else {
            if (!name.empty()) names.insert(name);
            name.clear();
        }
    }
    return names;
}

std::map<std::string, int> input_names(const LibCell& lib, int offset = 0) {
    std::map<std::string, int> names;
    for (size_t k = 0; k < lib.inputs.size(); k++) names[lib.pins[lib.inputs[k]].name] = k + offset;
    return names;
}

}  // namespace

void build_model(Model& model, const Design& design, const std::vector<ClockInfo>& clocks, const ScanInfo& scan,
                 const ModelOptions& options) {
    Builder builder;
    int nets = design.net_names.size(), frames = options.frames;
    model.frames = frames;
    bool memory = options.memory;
    int launch_frame = std::max(0, frames - 2);

    // scan flops in chain order
    std::vector<int> scan_index(design.cells.size(), -1);
    for (auto& chain : scan.chains)
        for (int cell : chain.flops) {
            scan_index[cell] = model.scan_cells.size();
            model.scan_cells.push_back(cell);
        }
    int flops = model.scan_cells.size();

    std::vector<int> state_node(flops), pi_node(design.ports.size(), -1);
    std::vector<int> capture_node(flops, -1), first_capture_node(flops, -1);
    std::vector<std::vector<int>> net_node(frames, std::vector<int>(nets, -1));
    std::vector<int> input_nodes;
    for (int i = 0; i < flops; i++) {
        state_node[i] = builder.add(NODE_INPUT);
        model.state_inputs.push_back(input_nodes.size());
        input_nodes.push_back(state_node[i]);
    }

    model.pin_base.assign(design.cells.size() + 1, 0);
    for (size_t c = 0; c < design.cells.size(); c++)
        model.pin_base[c + 1] = model.pin_base[c] + design.cells[c].nets.size();
    int cell_pins = model.pin_base.back();
    model.site_count = cell_pins + design.ports.size();
    std::vector<std::vector<std::pair<int, int>>> site_injections(model.site_count);
    std::vector<int> last_site_value(model.site_count, -1), first_site_value(model.site_count, -1);
    std::vector<uint8_t> stem(model.site_count, 0);
    std::vector<int> frame_site;
    std::vector<std::vector<std::pair<int, int>>> frame_injections;
    if (memory) {
        frame_site.assign((size_t)model.site_count * frames, -1);
        frame_injections.resize(model.site_count);
    }
    auto frame_value = [&](int site, int frame, int node) {
        if (memory) frame_site[(size_t)site * frames + frame] = node;
    };
    auto add_injection = [&](int site, int frame, int node, int position) {
        if (frame == frames - 1) site_injections[site].push_back({node, position});
        if (memory) frame_injections[site].push_back({node, position});
    };

    // MACRO PINS BY FRAME
    // Input pin buffers and clock enable of every macro in every frame, and its read data after
    // each pulse. Pins are looked up by name on the bench's fakeram model.
    struct MacroFrame {
        int clock = -1, enable = -1, write = -1;
        std::vector<int> address, data;
    };
    std::vector<std::vector<MacroFrame>> macro_frames(frames);
    std::vector<int> macro_of(design.cells.size(), -1);
    std::vector<int> macro_cells;
    if (memory)
        for (size_t c = 0; c < design.cells.size(); c++)
            if (design.cells[c].lib->kind == CELL_MACRO) {
                macro_of[c] = macro_cells.size();
                macro_cells.push_back(c);
            }
    for (auto& list : macro_frames) list.resize(macro_cells.size());
    std::vector<std::vector<int>> macro_data_out(macro_cells.size());  // read data node by output pin, current frame
    const Program mux_program{0, 1, OP_AND, 0, OP_NOT, 2, OP_AND, OP_OR, 1, 2, OP_AND, OP_OR};
    const Program xnor_program{0, 1, OP_XOR, OP_NOT};
    auto equal_address = [&](const MacroFrame& a, const MacroFrame& b) {
        std::vector<int> bits;
        for (size_t i = 0; i < a.address.size(); i++) bits.push_back(builder.gate(xnor_program, {a.address[i], b.address[i]}));
        while (bits.size() > 1) {
            std::vector<int> next;
            for (size_t i = 0; i < bits.size(); i += 4) {
                size_t count = std::min<size_t>(4, bits.size() - i);
                if (count == 1) {
                    next.push_back(bits[i]);
                    continue;
                }
                Program code{0};
                for (size_t k = 1; k < count; k++) {
                    code.push_back(k);
                    code.push_back(OP_AND);
                }
                next.push_back(builder.gate(code, std::vector<int>(bits.begin() + i, bits.begin() + i + count)));
            }
            bits.swap(next);
        }
        return bits.empty() ? builder.add(NODE_CONST, 1) : bits[0];
    };
    // Read data of macro m in frame `frame` (after pulse frame-1): the latest earlier write to the
    // read address, the old word when read and write meet, X when idle, held without an edge.
    auto build_macro_read = [&](int m, int frame) {
        const Cell& cell = design.cells[macro_cells[m]];
        const LibCell& lib = *cell.lib;
        auto& outputs = macro_data_out[m];
        std::vector<int> previous = outputs;
        outputs.assign(lib.outputs.size(), -1);
        const MacroFrame& read = macro_frames[frame - 1][m];
        int unknown = builder.add(NODE_CONST, VALUE_X_SOURCE, "SRAM " + cell.name + " word not written in this capture");
        std::vector<int> hits;  // by earlier pulse, latest first
        for (int j = frame - 2; j >= 0; j--) {
            const MacroFrame& write = macro_frames[j][m];
            int same = equal_address(write, read);
            hits.push_back(builder.gate({0, 1, OP_AND}, {write.write, same}));
        }
        for (size_t k = 0; k < lib.outputs.size(); k++) {
            std::string name = lib.pins[lib.outputs[k]].name;
            int bit = -1;
            size_t open = name.find('[');
            if (open != std::string::npos) bit = std::stoi(name.substr(open + 1));
            int word = unknown;
            if (bit >= 0 && bit < (int)read.data.size())
                for (int i = (int)hits.size() - 1; i >= 0; i--) {
                    int j = frame - 2 - i;
                    word = builder.gate(mux_program, {hits[i], macro_frames[j][m].data[bit], word});
                }
            int value = builder.gate(mux_program, {read.enable, word, unknown});
            int before = previous.empty() || previous[k] < 0 ? unknown : previous[k];
            outputs[k] = builder.gate(mux_program, {read.clock, value, before});
            model.macro_read_nodes.push_back(outputs[k]);
        }
    };

    std::vector<int> frame_constant(design.ports.size(), -1);
    for (auto& name : options.frame_constant_ports) {
        auto found = design.port_index.find(name);
        if (found != design.port_index.end()) frame_constant[found->second] = 0;
    }
    for (auto& [name, value] : options.held) {
        auto found = design.port_index.find(name);
        if (found != design.port_index.end()) frame_constant[found->second] = value;
    }
    if (design.port_index.count("scan_en")) frame_constant[design.port_index.at("scan_en")] = 0;

    auto clock_active = [&](int cell) {
        // Frame value of a storage clock input: the root port's capture value through the path's inversion.
        const ClockInfo& clock = clocks[cell];
        int root = frame_constant[clock.root_port];
        if (root < 0) root = 0;
        return root ^ (int)clock.inverted;
    };

    std::vector<int> gate_enable(design.cells.size(), -1);
    // clock gates first, upstream ones before those they feed, so that flops find their enables
    std::vector<int> cell_order;
    for (size_t c = 0; c < design.cells.size(); c++)
        if (design.cells[c].lib->kind == CELL_GATE) cell_order.push_back(c);
    std::stable_sort(cell_order.begin(), cell_order.end(),
                     [&](int a, int b) { return clocks[a].gates.size() < clocks[b].gates.size(); });
    for (size_t c = 0; c < design.cells.size(); c++)
        if (design.cells[c].lib->kind != CELL_GATE) cell_order.push_back(c);
    for (int frame = 0; frame < frames; frame++) {
        auto& node_of = net_node[frame];
        bool last = frame == frames - 1;
        // ports
        for (size_t p = 0; p < design.ports.size(); p++) {
            const Port& port = design.ports[p];
            int site = cell_pins + p;
            if (!port.input) continue;
            int node;
            if (port.name == "axi_phase") {
                node = builder.add(NODE_INPUT);
                model.axi_inputs.push_back(input_nodes.size());
                input_nodes.push_back(node);
            } else if (frame_constant[p] >= 0) {
                node = builder.add(NODE_CONST, frame_constant[p], "port " + port.name +
                                    (port.name == "clk" ? ", low outside its pulses" : ", held by the test protocol"));
            } else if (port.name.rfind("scan_in[", 0) == 0) {
                node = builder.add(NODE_CONST, VALUE_X, "port " + port.name);
            } else {
                if (pi_node[p] < 0) {
                    pi_node[p] = builder.add(NODE_INPUT);
                    model.pi_ports.push_back(p);
                    model.pi_inputs.push_back(input_nodes.size());
                    input_nodes.push_back(pi_node[p]);
                }
                node = pi_node[p];
            }
            node_of[port.net] = node;
            if (last) {
                last_site_value[site] = node;
                stem[site] = 1;
            }
            if (frame == launch_frame) first_site_value[site] = node;
            frame_value(site, frame, node);
        }
        for (int value = 0; value < 2; value++)
            if (design.constant_net[value] >= 0)
                node_of[design.constant_net[value]] = builder.add(NODE_CONST, value, "netlist constant");

        // output nodes first, so that every fanin has its node
        if (memory && frame > 0)
            for (size_t m = 0; m < macro_cells.size(); m++) {
                builder.current_cell = macro_cells[m];
                build_macro_read(m, frame);
            }
        for (size_t c = 0; c < design.cells.size(); c++) {
            const Cell& cell = design.cells[c];
            builder.current_cell = c;
            for (size_t k = 0; k < cell.lib->outputs.size(); k++) {
                int output = cell.lib->outputs[k];
                int net = cell.nets[output];
                int node;
                if (cell.lib->kind != CELL_MACRO) node = builder.add(NODE_GATE);
                else if (memory && frame > 0) node = macro_data_out[macro_of[c]][k];
                else node = builder.add(NODE_CONST, VALUE_X_SOURCE, "SRAM " + cell.name);
                if (net >= 0) node_of[net] = node;
                int site = model.pin_base[c] + output;
                if (last) {
                    last_site_value[site] = node;
                    stem[site] = 1;
                }
                if (frame == launch_frame) first_site_value[site] = node;
                frame_value(site, frame, node);
            }
        }
        builder.current_cell = -1;
        for (int net = 0; net < nets; net++)
            if (node_of[net] < 0) node_of[net] = builder.add(NODE_CONST, VALUE_X, "undriven " + design.net_names[net]);

        auto input_fanins = [&](const Cell& cell) {
            std::vector<int> list;
            for (int pin : cell.lib->inputs) {
                int net = cell.nets[pin];
                list.push_back(net >= 0 ? node_of[net] : builder.add(NODE_CONST, VALUE_X));
            }
            return list;
        };
        auto inject = [&](int c, int node, int offset) {
            if (!last && !memory) return;
            const Cell& cell = design.cells[c];
            for (size_t k = 0; k < cell.lib->inputs.size(); k++)
                add_injection(model.pin_base[c] + cell.lib->inputs[k], frame, node, (int)k + offset);
        };
        auto output_nodes = [&](int c, int state) {
            const Cell& cell = design.cells[c];
            for (int output : cell.lib->outputs) {
                int net = cell.nets[output];
                int node = net >= 0 ? node_of[net] : -1;
                if (node < 0) continue;
                builder.set_gate(node, state_program(*cell.lib, cell.lib->pins[output].function), {state});
            }
        };

        for (int c : cell_order) {
            const Cell& cell = design.cells[c];
            const LibCell& lib = *cell.lib;
            builder.current_cell = c;
            for (int pin : lib.inputs) {
                int site = model.pin_base[c] + pin;
                int net = cell.nets[pin];
                int value = net >= 0 ? node_of[net] : -1;
                if (last) last_site_value[site] = value;
                if (frame == launch_frame) first_site_value[site] = value;
                frame_value(site, frame, value);
            }
            switch (lib.kind) {
            case CELL_MACRO: {
                if (!memory) break;
                MacroFrame& pins = macro_frames[frame][macro_of[c]];
                auto fanins = input_fanins(cell);
                for (size_t k = 0; k < lib.inputs.size(); k++) {
                    int buffer = builder.gate({0}, {fanins[k]});
                    add_injection(model.pin_base[c] + lib.inputs[k], frame, buffer, 0);
                    std::string name = lib.pins[lib.inputs[k]].name;
                    size_t open = name.find('[');
                    std::string base = name.substr(0, open);
                    int bit = open == std::string::npos ? 0 : std::stoi(name.substr(open + 1));
                    std::vector<int>* bus = base == "addr_in" ? &pins.address : base == "wd_in" ? &pins.data : nullptr;
                    if (bus) {
                        if ((int)bus->size() <= bit) bus->resize(bit + 1, -1);
                        (*bus)[bit] = buffer;
                    } else if (base == "ce_in") {
                        pins.enable = buffer;
                    } else if (base == "we_in") {
                        pins.write = buffer;
                    }
                }
                const ClockInfo& clock = clocks[c];
                if (clock.root_port >= 0 && design.ports[clock.root_port].name == "clk")
                    pins.clock = clock.gates.empty() ? builder.add(NODE_CONST, 1) : gate_enable[clock.gates.back()];
                else
                    pins.clock = builder.add(NODE_CONST, VALUE_X, "SRAM " + cell.name + " clock not traced to clk");
                if (pins.enable < 0 || pins.write < 0 || pins.address.empty() ||
                    std::count(pins.address.begin(), pins.address.end(), -1) || std::count(pins.data.begin(), pins.data.end(), -1))
                    throw AtpgError(cell.name + " (" + lib.name + "): macro pins are not those of the memory model");
                // write strobe of this pulse
                pins.write = builder.gate({0, 1, OP_AND, 2, OP_AND}, {pins.clock, pins.enable, pins.write});
                break;
            }
            case CELL_COMB: {
                auto fanins = input_fanins(cell);
                auto names = input_names(lib);
                for (int output : lib.outputs) {
                    int net = cell.nets[output];
                    if (net < 0) continue;
                    builder.set_gate(node_of[net], compile_expression(lib.pins[output].function, names), fanins);
                    inject(c, node_of[net], 0);
                }
                break;
            }
            case CELL_FLOP: {
                int index = scan_index[c];
                int state;
                if (index >= 0) state = frame == 0 ? state_node[index] : capture_node[index];
                else state = builder.add(NODE_CONST, options.storage_value.empty() ? VALUE_X : options.storage_value[c],
                                         "storage " + cell.name);
                int effective = state;
                if (!lib.clear.empty() || !lib.preset.empty()) {
                    std::string clear = lib.clear.empty() ? "0" : lib.clear, preset = lib.preset.empty() ? "0" : lib.preset;
                    std::string function = lib.clear_preset == 'H'
                                               ? "(" + preset + ") + (!(" + clear + ") * STATE)"
                                               : "!(" + clear + ") * ((" + preset + ") + STATE)";
                    // only the asynchronous pins feed this node, since D would close a loop through the state
                    std::map<std::string, int> names{{"STATE", 0}};
                    std::vector<int> fanins{state};
                    auto all = input_fanins(cell);
                    std::vector<std::pair<int, int>> used;
                    for (size_t k = 0; k < lib.inputs.size(); k++) {
                        const std::string& name = lib.pins[lib.inputs[k]].name;
                        if (!names_in(function).count(name)) continue;
                        names[name] = fanins.size();
                        used.push_back({lib.inputs[k], (int)fanins.size()});
                        fanins.push_back(all[k]);
                    }
                    effective = builder.gate(compile_expression(function, names), fanins);
                    if (last || memory)
                        for (auto [pin, position] : used) add_injection(model.pin_base[c] + pin, frame, effective, position);
                }
                output_nodes(c, effective);
                bool clocked = design.ports[clocks[c].root_port].name == "clk";
                if (index >= 0 || clocked) {
                    int next = builder.gate(compile_expression(lib.next_state, input_names(lib)), input_fanins(cell));
                    if (index >= 0) inject(c, next, 0);
                    int capture = next;
                    if (!clocks[c].gates.empty()) {
                        int enable = gate_enable[clocks[c].gates.back()];
                        capture = builder.gate({0, 1, OP_AND, 0, OP_NOT, 2, OP_AND, OP_OR}, {enable, next, state});
                    }
                    if (index >= 0) {
                        if (frame == launch_frame) first_capture_node[index] = capture;
                        capture_node[index] = capture;
                    } else {
                        model.hold_cells.push_back(c);
                        model.hold_nodes.push_back(capture);
                        model.hold_frames.push_back(frame);
                    }
                }
                break;
            }
            case CELL_LATCH: {
                int state;
                if (clock_active(c)) {
                    state = builder.gate(compile_expression(lib.data_in, input_names(lib)), input_fanins(cell));
                    inject(c, state, 0);
                } else {
                    state = builder.add(NODE_CONST, options.storage_value.empty() ? VALUE_X : options.storage_value[c],
                                        "storage " + cell.name);
                }
                output_nodes(c, state);
                break;
            }
            case CELL_GATE: {
                int open = builder.gate(compile_expression(lib.gate_open, input_names(lib)), input_fanins(cell));
                inject(c, open, 0);
                const auto& upstream = clocks[c].gates;
                gate_enable[c] = upstream.empty() ? open : builder.gate({0, 1, OP_AND}, {open, gate_enable[upstream.back()]});
                auto names = input_names(lib);
                names[lib.state] = lib.inputs.size();
                auto fanins = input_fanins(cell);
                fanins.push_back(open);
                for (int output : lib.outputs) {
                    int net = cell.nets[output];
                    if (net < 0) continue;
                    builder.set_gate(node_of[net], compile_expression(lib.pins[output].function, names), fanins);
                }
                break;
            }
            }
        }

        // strobed outputs
        builder.current_cell = -1;
        int strobe_frame = options.strobe_last ? frames - 1 : 0;
        for (size_t p = 0; p < design.ports.size(); p++) {
            const Port& port = design.ports[p];
            if (port.input) continue;
            int site = cell_pins + p;
            int node = builder.gate({0}, {node_of[port.net]});
            if (last) {
                last_site_value[site] = node;
                stem[site] = 1;
            }
            if (frame == launch_frame) first_site_value[site] = node;
            frame_value(site, frame, node);
            if (port.name.rfind("scan_out[", 0) == 0) continue;
            if (frame == strobe_frame) {
                model.po_ports.push_back(p);
                model.po_nodes.push_back(node);
            } else if (last) {
                model.last_po_nodes.push_back(node);
            }
        }
    }
    for (int i = 0; i < flops; i++) model.captures.push_back(capture_node[i]);
    if (frames > 1) model.first_captures = first_capture_node;
    for (size_t i = 0; i < model.hold_cells.size(); i++)
        model.hold_values.push_back(options.storage_value.empty() ? VALUE_X : options.storage_value[model.hold_cells[i]]);

    // topological order
    int count = builder.kind.size();
    std::vector<int> pending(count, 0), order, position(count, -1);
    std::vector<std::vector<int>> users(count);
    for (int node = 0; node < count; node++)
        for (int fanin : builder.fanins[node]) {
            users[fanin].push_back(node);
            pending[node]++;
        }
    std::vector<int> level(count, 0);
    for (int node = 0; node < count; node++)
        if (!pending[node]) order.push_back(node);
    for (size_t i = 0; i < order.size(); i++)
        for (int user : users[order[i]]) {
            level[user] = std::max(level[user], level[order[i]] + 1);
            if (--pending[user] == 0) order.push_back(user);
        }
    if ((int)order.size() != count) {
        // walk back through unordered fanins until a node repeats
        int node = 0;
        while (!pending[node]) node++;
        std::vector<int> seen(count, -1), walk;
        while (seen[node] < 0) {
            seen[node] = walk.size();
            walk.push_back(node);
            for (int fanin : builder.fanins[node])
                if (pending[fanin]) {
                    node = fanin;
                    break;
                }
        }
        std::string list;
        for (size_t i = seen[node]; i < walk.size() && i < seen[node] + 40u; i++)
            if (builder.cell[walk[i]] >= 0) list += " " + design.cells[builder.cell[walk[i]]].name;
        throw AtpgError(format("combinational loop through %d nodes, cells include%s", count - (int)order.size(), list.c_str()));
    }
    std::stable_sort(order.begin(), order.end(), [&](int a, int b) { return level[a] < level[b]; });
    for (int i = 0; i < count; i++) position[order[i]] = i;
    auto remap = [&](int node) { return node < 0 ? node : position[node]; };

    model.size = count;
    model.kind.resize(count);
    model.constant.resize(count);
    model.program.resize(count);
    model.level.resize(count);
    model.fanin_start.assign(count + 1, 0);
    for (int i = 0; i < count; i++) {
        int node = order[i];
        model.kind[i] = builder.kind[node];
        model.constant[i] = builder.constant[node];
        model.program[i] = builder.program[node];
        model.level[i] = level[node];
        model.fanin_start[i + 1] = model.fanin_start[i] + builder.fanins[node].size();
        for (int fanin : builder.fanins[node]) model.fanins.push_back(position[fanin]);
        if (model.kind[i] == NODE_GATE && model.program[i] < 0) model.kind[i] = NODE_CONST, model.constant[i] = VALUE_X;
    }
    model.programs = builder.programs;
    model.node_cell.resize(count);
    for (int i = 0; i < count; i++) model.node_cell[i] = builder.cell[order[i]];
    for (auto& [node, label] : builder.labels) model.labels[position[node]] = label;
    std::vector<int> fanout_count(count + 1, 0);
    for (int fanin : model.fanins) fanout_count[fanin + 1]++;
    model.fanout_start.assign(count + 1, 0);
    for (int i = 0; i < count; i++) model.fanout_start[i + 1] = model.fanout_start[i] + fanout_count[i + 1];
    model.fanouts.assign(model.fanins.size(), 0);
    std::vector<int> fill(model.fanout_start.begin(), model.fanout_start.end() - 1);
    for (int node = 0; node < count; node++)
        for (int k = model.fanin_start[node]; k < model.fanin_start[node + 1]; k++)
            model.fanouts[fill[model.fanins[k]]++] = node;

    for (int node : input_nodes) model.inputs.push_back(remap(node));
    for (auto& list : {&model.captures, &model.first_captures, &model.po_nodes, &model.hold_nodes, &model.last_po_nodes})
        for (int& node : *list) node = remap(node);
    for (int& node : model.macro_read_nodes) node = remap(node);
    if (frames == 1 || options.strobe_last) {
        model.observed = model.captures;
        model.observed.insert(model.observed.end(), model.po_nodes.begin(), model.po_nodes.end());
    } else {
        model.observed = model.captures;
    }
    model.is_observed.assign(count, 0);
    for (int node : model.observed) model.is_observed[node] = 1;

    model.site_value.resize(model.site_count);
    model.site_stem.assign(stem.begin(), stem.end());
    model.injection_start.assign(model.site_count + 1, 0);
    model.counterpart.assign(count, -1);
    for (int site = 0; site < model.site_count; site++) {
        model.site_value[site] = remap(last_site_value[site]);
        if (last_site_value[site] >= 0 && first_site_value[site] >= 0)
            model.counterpart[remap(last_site_value[site])] = remap(first_site_value[site]);
        for (auto [node, fanin] : site_injections[site]) model.injections.push_back({remap(node), fanin});
        model.injection_start[site + 1] = model.injections.size();
    }
    if (memory) {
        model.frame_site_value.resize(frame_site.size());
        for (size_t i = 0; i < frame_site.size(); i++) model.frame_site_value[i] = remap(frame_site[i]);
        model.frame_injection_start.assign(model.site_count + 1, 0);
        for (int site = 0; site < model.site_count; site++) {
            for (auto [node, fanin] : frame_injections[site]) model.frame_injections.push_back({remap(node), fanin});
            model.frame_injection_start[site + 1] = model.frame_injections.size();
        }
    }

    // capture sites
    // A launch-off-capture model gets one more site per scan flop at its capture node, whose frame-1
    // counterpart is the value after launch. A transition fault there is the flop missing the capture
    // pulse, which is how the clock network's transition faults are targeted.
    if (frames > 1) {
        model.capture_site_base = model.site_count;
        for (int i = 0; i < flops; i++) {
            int node = model.captures[i];
            model.site_value.push_back(node);
            model.site_stem.push_back(1);
            model.injection_start.push_back(model.injections.size());
            model.counterpart[node] = model.first_captures[i];
        }
        model.site_count += flops;
    }
}

// SIMULATION
static inline Word constant_word(uint8_t value) {
    if (value == VALUE_ZERO) return {0, ~0ull};
    if (value == VALUE_ONE) return {~0ull, 0};
    return {0, 0};
}

void good_simulate(const Model& model, const std::vector<Word>& input_values, std::vector<Word>& values) {
    values.resize(model.size);
    std::vector<int> input_of(0);
    for (size_t i = 0; i < model.inputs.size(); i++) values[model.inputs[i]] = input_values[i];
    Word local[64];
    for (int node = 0; node < model.size; node++) {
        uint8_t kind = model.kind[node];
        if (kind == NODE_INPUT) continue;
        if (kind == NODE_CONST) {
            values[node] = constant_word(model.constant[node]);
            continue;
        }
        int start = model.fanin_start[node], end = model.fanin_start[node + 1];
        for (int k = start; k < end; k++) local[k - start] = values[model.fanins[k]];
        values[node] = run_program(model.programs[model.program[node]], local);
    }
}

namespace {

// A stuck-at fault in every frame of a memory model: every frame's site is forced, in every pattern.
uint64_t fault_simulate_frames(const Model& model, const std::vector<Word>& good, uint64_t valid, const Fault& fault,
                               FaultScratch& scratch, std::vector<std::pair<int, Word>>* differences) {
    scratch.prepare(model.size);
    if (++scratch.current == 0) {
        std::fill(scratch.stamp.begin(), scratch.stamp.end(), 0);
        scratch.current = 1;
    }
    uint32_t current = scratch.current;
    auto& faulty = scratch.faulty;
    auto& stamp = scratch.stamp;
    auto& heap = scratch.heap;
    heap.clear();

    int frames = model.frames;
    int sites[8], site_total = 0;
    uint64_t active = 0;
    for (int frame = 0; frame < frames; frame++) {
        int node = model.frame_site_value[(size_t)fault.site * frames + frame];
        if (node < 0) continue;
        sites[site_total++] = node;
        active |= (fault.stuck ? good[node].zero : good[node].one);
    }
    if (!(active & valid)) return 0;
    Word forced = fault.stuck ? Word{~0ull, 0} : Word{0, ~0ull};
    bool stem = model.site_stem[fault.site];
    int first_injection = model.frame_injection_start[fault.site], last_injection = model.frame_injection_start[fault.site + 1];

    uint64_t detected = 0;
    auto push = [&](int node) {
        heap.push_back(node);
        std::push_heap(heap.begin(), heap.end(), std::greater<int>());
    };
    auto value_of = [&](int node) -> const Word& { return stamp[node] == current ? faulty[node] : good[node]; };
    auto is_site = [&](int node) {
        for (int i = 0; i < site_total; i++)
            if (sites[i] == node) return true;
        return false;
    };
    auto record = [&](int node, const Word& value) {
        const Word& reference = good[node];
        if (!model.is_observed[node]) return;
        uint64_t differ = ((reference.one & value.zero) | (reference.zero & value.one)) & valid;
        detected |= differ;
        if (differences && differ) differences->push_back({node, Word{differ, 0}});
    };
    if (stem) {
        for (int i = 0; i < site_total; i++) {
            int node = sites[i];
            faulty[node] = forced;
            stamp[node] = current;
            record(node, forced);
            for (int k = model.fanout_start[node]; k < model.fanout_start[node + 1]; k++) push(model.fanouts[k]);
        }
    } else {
        for (int i = first_injection; i < last_injection; i++) push(model.frame_injections[i].first);
    }

    Word local[64];
    int previous = -1;
    while (!heap.empty()) {
        std::pop_heap(heap.begin(), heap.end(), std::greater<int>());
        int node = heap.back();
        heap.pop_back();
        if (node == previous) continue;
        previous = node;
        if (model.kind[node] != NODE_GATE || (stem && is_site(node))) continue;
        int start = model.fanin_start[node], end = model.fanin_start[node + 1];
        for (int k = start; k < end; k++) local[k - start] = value_of(model.fanins[k]);
        if (!stem)
            for (int i = first_injection; i < last_injection; i++)
                if (model.frame_injections[i].first == node) local[model.frame_injections[i].second] = forced;
        Word value = run_program(model.programs[model.program[node]], local);
        const Word& reference = good[node];
        if (value.one == reference.one && value.zero == reference.zero) {
            if (stamp[node] == current) stamp[node] = current - 1;
            continue;
        }
        faulty[node] = value;
        stamp[node] = current;
        record(node, value);
        for (int k = model.fanout_start[node]; k < model.fanout_start[node + 1]; k++) push(model.fanouts[k]);
    }
    return detected;
}

}  // namespace

uint64_t fault_simulate(const Model& model, const std::vector<Word>& good, uint64_t valid, const Fault& fault,
                        FaultScratch& scratch, std::vector<std::pair<int, Word>>* differences) {
    if (!fault.transition && !model.frame_site_value.empty() && fault.site * model.frames < (int)model.frame_site_value.size())
        return fault_simulate_frames(model, good, valid, fault, scratch, differences);
    scratch.prepare(model.size);
    if (++scratch.current == 0) {
        std::fill(scratch.stamp.begin(), scratch.stamp.end(), 0);
        scratch.current = 1;
    }
    uint32_t current = scratch.current;
    auto& faulty = scratch.faulty;
    auto& stamp = scratch.stamp;
    auto& heap = scratch.heap;
    heap.clear();

    int site_node = model.site_value[fault.site];
    if (site_node < 0) return 0;
    uint64_t mask = valid;
    if (fault.transition) {
        int first = model.counterpart[site_node];
        if (first < 0) return 0;
        mask &= fault.stuck ? good[first].one : good[first].zero;
    }
    Word site = good[site_node];
    mask &= fault.stuck ? site.zero : site.one;  // activated where the good value is the opposite
    if (!mask) return 0;
    Word forced = {(site.one & ~mask) | (fault.stuck ? mask : 0), (site.zero & ~mask) | (fault.stuck ? 0 : mask)};

    uint64_t detected = 0;
    auto push = [&](int node) {
        heap.push_back(node);
        std::push_heap(heap.begin(), heap.end(), std::greater<int>());
    };
    auto value_of = [&](int node) -> const Word& { return stamp[node] == current ? faulty[node] : good[node]; };
    int first_injection = model.injection_start[fault.site], last_injection = model.injection_start[fault.site + 1];
    if (model.site_stem[fault.site]) {
        faulty[site_node] = forced;
        stamp[site_node] = current;
        if (model.is_observed[site_node]) {
            uint64_t differ = ((site.one & forced.zero) | (site.zero & forced.one)) & valid;
            detected |= differ;
            if (differences && differ) differences->push_back({site_node, Word{differ, 0}});
        }
        for (int k = model.fanout_start[site_node]; k < model.fanout_start[site_node + 1]; k++) push(model.fanouts[k]);
    } else {
        for (int i = first_injection; i < last_injection; i++) push(model.injections[i].first);
    }

    Word local[64];
    int previous = -1;
    while (!heap.empty()) {
        std::pop_heap(heap.begin(), heap.end(), std::greater<int>());
        int node = heap.back();
        heap.pop_back();
        if (node == previous) continue;
        previous = node;
        if (model.kind[node] != NODE_GATE) continue;
        int start = model.fanin_start[node], end = model.fanin_start[node + 1];
        for (int k = start; k < end; k++) local[k - start] = value_of(model.fanins[k]);
        if (!model.site_stem[fault.site])
            for (int i = first_injection; i < last_injection; i++)
                if (model.injections[i].first == node) local[model.injections[i].second] = forced;
        Word value = run_program(model.programs[model.program[node]], local);
        const Word& reference = good[node];
        if (value.one == reference.one && value.zero == reference.zero) {
            if (stamp[node] == current) stamp[node] = current - 1;
            continue;
        }
        faulty[node] = value;
        stamp[node] = current;
        if (model.is_observed[node]) {
            uint64_t differ = ((reference.one & value.zero) | (reference.zero & value.one)) & valid;
            detected |= differ;
            if (differences && differ) differences->push_back({node, Word{differ, 0}});
        }
        for (int k = model.fanout_start[node]; k < model.fanout_start[node + 1]; k++) push(model.fanouts[k]);
    }
    return detected;
}
