#include <algorithm>
#include <array>
#include <chrono>
#include <cstdio>
#include <cstring>
#include <filesystem>
#include <fstream>
#include <numeric>
#include <random>
#include <set>
#include <sstream>

#include "podem.h"

namespace {

// OPTIONS
struct Options {
    std::string command = "run", top, level, chains, tile_chains, setup, out = ".", patterns, faults;
    std::vector<std::string> netlists, libs;
    std::map<std::string, int> held{{"rst_n", 1}, {"trst_n", 1}, {"tms", 0}, {"tdi", 0}};
    int threads = 6, backtracks = 100, random_blocks = 64, sample_seed = 1, batch = 192;
    int memory_backtracks = 100, memory_pulses = 4;
    int merge_tries = 64, merge_backtracks = 8, retry_backtracks = 1000;
    uint64_t seed = 1;
    long fault_id = -1, pattern = -1;
    std::map<std::string, int> sample_quota;  // sampler pools given another size
    double podem_seconds = 0;  // no limit when 0
    std::string command_line;
};

Options parse_options(int argc, char** argv) {
    Options options;
    for (int i = 0; i < argc; i++) {
        if (i + 1 < argc && std::string(argv[i]) == "--lib") {
            i++;
            continue;
        }
        options.command_line += std::string(i ? " " : "") + argv[i];
    }
    int i = 1;
    if (argc > 1 && argv[1][0] != '-') options.command = argv[i++];
    auto value = [&](const char* name) -> std::string {
        if (i + 1 >= argc) throw AtpgError(std::string("option ") + name + " needs a value");
        return argv[++i];
    };
    for (; i < argc; i++) {
        std::string option = argv[i];
        if (option == "--netlist") options.netlists.push_back(value("--netlist"));
        else if (option == "--lib") options.libs.push_back(value("--lib"));
        else if (option == "--top") options.top = value("--top");
        else if (option == "--level") options.level = value("--level");
        else if (option == "--chains") options.chains = value("--chains");
        else if (option == "--tile-chains") options.tile_chains = value("--tile-chains");
        else if (option == "--setup") options.setup = value("--setup");
        else if (option == "--out") options.out = value("--out");
        else if (option == "--patterns") options.patterns = value("--patterns");
        else if (option == "--faults") options.faults = value("--faults");
        else if (option == "--threads") options.threads = std::stoi(value("--threads"));
        else if (option == "--seed") options.seed = std::stoull(value("--seed"));
        else if (option == "--sample-seed") options.sample_seed = std::stoi(value("--sample-seed"));
        else if (option == "--backtracks") options.backtracks = std::stoi(value("--backtracks"));
        else if (option == "--random-blocks") options.random_blocks = std::stoi(value("--random-blocks"));
        else if (option == "--batch") options.batch = std::stoi(value("--batch"));
        else if (option == "--merge-tries") options.merge_tries = std::stoi(value("--merge-tries"));
        else if (option == "--retry-backtracks") options.retry_backtracks = std::stoi(value("--retry-backtracks"));
        else if (option == "--merge-backtracks") options.merge_backtracks = std::stoi(value("--merge-backtracks"));
        else if (option == "--podem-seconds") options.podem_seconds = std::stod(value("--podem-seconds"));
        else if (option == "--memory-backtracks") options.memory_backtracks = std::stoi(value("--memory-backtracks"));
        else if (option == "--id") options.fault_id = std::stol(value("--id"));
        else if (option == "--pattern") options.pattern = std::stol(value("--pattern"));
        else if (option == "--sample-quota") {
            std::string item = value("--sample-quota");
            size_t equal = item.rfind('=');
            if (equal == std::string::npos) throw AtpgError("--sample-quota takes POOL=COUNT");
            options.sample_quota[item.substr(0, equal)] = std::stoi(item.substr(equal + 1));
        }
        else if (option == "--hold") {
            std::string item = value("--hold");
            size_t equal = item.find('=');
            if (equal == std::string::npos) throw AtpgError("--hold takes PORT=VALUE");
            options.held[item.substr(0, equal)] = std::stoi(item.substr(equal + 1));
        } else throw AtpgError("unknown option " + option);
    }
    if (options.threads < 1 || options.threads > 6) throw AtpgError("--threads must be 1 to 6");
    if (options.netlists.empty() || options.top.empty() || options.libs.empty() || options.chains.empty())
        throw AtpgError("--netlist, --top, --lib and --chains are required");
    if (options.level.empty()) options.level = options.top;
    return options;
}

double seconds_since(std::chrono::steady_clock::time_point start) {
    return std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
}

auto start_time = std::chrono::steady_clock::now();

void note(const std::string& text) {
    fprintf(stderr, "[%7.1f s] %s\n", seconds_since(start_time), text.c_str());
}

// CLASSES
enum Class : uint8_t { DT, DC, UT, UB, UR, AP, AX, AT, AA, SO, AB, ND, NONE };
const char* class_names[] = {"DT", "DC", "UT", "UB", "UR", "AP", "AX", "AT", "AA", "SO", "AB", "ND", "--"};
const char* model_names[] = {"sa0", "sa1", "str", "stf"};

struct FaultEntry {
    int site;
    uint8_t model;  // 0 sa0, 1 sa1, 2 str, 3 stf
    Class cls = NONE;
    std::string detail;
    int representative = -1;
    int pattern = -1;
    bool clock = false;  // transition fault on the clock network
    bool memory = false; // first detected by a memory pattern, pattern in file order
};

struct Site {
    std::string name, unit;
    int cell = -1, pin = -1, port = -1, net = -1;
};

struct Context {
    Options options;
    Library library;
    Design design;
    std::vector<ClockInfo> clocks;
    ScanInfo scan;
    std::vector<uint8_t> storage;  // state variable value of each non-scan storage element
    std::vector<Site> sites;
    std::map<std::string, int> site_index;
    std::vector<uint8_t> scan_shift_inverted;  // by scan flop: state = scan input value ^ this
    std::vector<uint8_t> clock_site;           // by site: on the clk network
    std::vector<std::vector<int>> clock_flops; // by site: scan flops behind it, in model order
};

// Held storage: flops and latches outside the chains, lockups and clock gates excluded.
bool held_storage(const Context& context, int c) {
    const Cell& cell = context.design.cells[c];
    if (cell.lib->kind != CELL_FLOP && cell.lib->kind != CELL_LATCH) return false;
    return context.scan.chain_of_cell[c] < 0;
}

// The state variable value for a stored value as the setup file gives it (Liberty's IQ, or the
// complement of QN).
int state_for_stored(const LibCell& lib, int stored) {
    for (const char* name : {"Q", "QN"}) {
        int pin = lib.pin(name);
        if (pin < 0 || lib.pins[pin].function.empty()) continue;
        int wanted = std::string(name) == "Q" ? stored : 1 - stored;
        Program program = compile_expression(lib.pins[pin].function, {{lib.state, 0}, {lib.state_complement, 1}});
        Word values[2] = {{2, 1}, {1, 2}};
        Word result = run_program(program, values);
        int at_zero = (result.one & 1) ? 1 : 0, at_one = (result.one & 2) ? 1 : 0;
        if (at_zero == wanted) return 0;
        if (at_one == wanted) return 1;
    }
    throw AtpgError(lib.name + ": no Q or QN output to relate the stored value to");
}

int stored_for_state(const LibCell& lib, int state) {
    for (int stored = 0; stored < 2; stored++)
        if (state_for_stored(lib, stored) == state) return stored;
    return 0;
}

void load_context(Context& context) {
    Options& options = context.options;
    read_design(context.design, options.netlists, options.top, context.library, options.libs);
    note(format("netlist: %zu cells, %zu nets, %zu ports", context.design.cells.size(),
                context.design.net_names.size(), context.design.ports.size()));
    context.clocks = trace_clocks(context.design);
    context.scan = read_chains(context.design, options.chains, options.tile_chains, context.clocks);
    size_t flops = 0, lockups = 0;
    for (auto& chain : context.scan.chains) {
        flops += chain.flops.size();
        lockups += chain.elements.size() - chain.flops.size();
    }
    note(format("chains: %zu chains, %zu scan flops, %zu lockup latches, every element traced", context.scan.chains.size(),
                flops, lockups));
    const Design& design = context.design;
    for (size_t c = 0; c < design.cells.size(); c++) {
        const Cell& cell = design.cells[c];
        for (size_t pin = 0; pin < cell.nets.size(); pin++) {
            Site site;
            site.name = cell.name + "/" + cell.lib->pins[pin].name;
            site.unit = unit_of(cell.name);
            site.cell = c;
            site.pin = pin;
            site.net = cell.nets[pin];
            context.site_index[site.name] = context.sites.size();
            context.sites.push_back(site);
        }
    }
    for (size_t p = 0; p < design.ports.size(); p++) {
        Site site;
        site.name = design.ports[p].name;
        site.unit = "ports";
        site.port = p;
        site.net = design.ports[p].net;
        context.site_index[site.name] = context.sites.size();
        context.sites.push_back(site);
    }
    for (auto& chain : context.scan.chains)
        for (int c : chain.flops) {
            const LibCell& lib = *design.cells[c].lib;
            std::map<std::string, int> names;
            std::vector<Word> values(lib.inputs.size(), Word{1, 2});
            for (size_t k = 0; k < lib.inputs.size(); k++) {
                names[lib.pins[lib.inputs[k]].name] = k;
                if (lib.pins[lib.inputs[k]].name == "SE") values[k] = {3, 0};
                if (lib.pins[lib.inputs[k]].name == "SI") values[k] = {2, 1};
            }
            Word state = run_program(compile_expression(lib.next_state, names), values.data());
            context.scan_shift_inverted.push_back((state.one & 3) == 1 ? 1 : 0);
        }

    // clk network and the scan flops behind each of its pins
    int sites = context.sites.size();
    context.clock_site.assign(sites, 0);
    context.clock_flops.assign(sites, {});
    std::vector<int> scan_index(design.cells.size(), -1);
    int index = 0;
    for (auto& chain : context.scan.chains)
        for (int c : chain.flops) scan_index[c] = index++;
    for (size_t c = 0; c < design.cells.size(); c++) {
        const ClockInfo& clock = context.clocks[c];
        CellKind kind = design.cells[c].lib->kind;
        if (kind == CELL_COMB || kind == CELL_MACRO || clock.root_port < 0 || design.ports[clock.root_port].name != "clk")
            continue;
        for (auto& pin : clock.path) {
            int site = pin.cell < 0 ? sites - (int)design.ports.size() + pin.pin
                                    : context.site_index.at(design.cells[pin.cell].name + "/" +
                                                            design.cells[pin.cell].lib->pins[pin.pin].name);
            context.clock_site[site] = 1;
            if (kind == CELL_FLOP && scan_index[c] >= 0) context.clock_flops[site].push_back(scan_index[c]);
        }
    }
    // the rest of the clk tree, down to SRAM clocks and storage that no trace above reached
    auto port = design.port_index.find("clk");
    if (port != design.port_index.end()) {
        auto site_of = [&](PinRef pin) {
            return context.site_index.at(design.cells[pin.cell].name + "/" + design.cells[pin.cell].lib->pins[pin.pin].name);
        };
        std::vector<uint8_t> seen(design.net_names.size(), 0);
        std::vector<int> nets{design.ports[port->second].net};
        seen[nets[0]] = 1;
        context.clock_site[sites - (int)design.ports.size() + port->second] = 1;
        while (!nets.empty()) {
            int net = nets.back();
            nets.pop_back();
            for (auto load : design.loads[net]) {
                if (load.cell < 0) continue;
                const Cell& cell = design.cells[load.cell];
                const LibCell& lib = *cell.lib;
                bool through = (lib.kind == CELL_COMB && lib.buffer >= 0) ||
                               (lib.kind == CELL_GATE && lib.pins[load.pin].name == lib.gate_clock);
                std::string pin_name = lib.pins[load.pin].name;
                std::transform(pin_name.begin(), pin_name.end(), pin_name.begin(), ::tolower);
                bool clock_pin = (lib.kind == CELL_MACRO && pin_name == "clk") || through;
                if (!clock_pin) continue;
                context.clock_site[site_of(load)] = 1;
                if (!through) continue;
                for (int output : lib.outputs) {
                    context.clock_site[site_of({load.cell, output})] = 1;
                    int next = cell.nets[output];
                    if (next >= 0 && !seen[next]) {
                        seen[next] = 1;
                        nets.push_back(next);
                    }
                }
            }
        }
    }
    long clock_sites = std::count(context.clock_site.begin(), context.clock_site.end(), 1);
    note(format("clock network: %ld pins on the clk network", clock_sites));
}

void read_setup(Context& context) {
    const Design& design = context.design;
    context.storage.assign(design.cells.size(), VALUE_X);
    std::ifstream stream(context.options.setup);
    if (!stream) throw AtpgError(context.options.setup + ": cannot open the test setup constants");
    std::string line;
    int number = 0;
    std::set<int> seen;
    bool header = false;
    while (std::getline(stream, line)) {
        number++;
        if (line.empty()) continue;
        if (line[0] == '#') {
            header |= line.rfind("# generated by", 0) == 0;
            continue;
        }
        size_t tab = line.find('\t');
        std::string instance = line.substr(0, tab), value = tab == std::string::npos ? "" : line.substr(tab + 1);
        auto found = design.cell_index.find(instance);
        if (tab == std::string::npos || (value != "0" && value != "1" && value != "x"))
            throw AtpgError(format("%s:%d: cannot read '%s'", context.options.setup.c_str(), number, line.c_str()));
        if (found == design.cell_index.end() || !held_storage(context, found->second))
            throw AtpgError(format("%s:%d: %s is no storage element outside the chains", context.options.setup.c_str(),
                                   number, instance.c_str()));
        int c = found->second;
        seen.insert(c);
        context.storage[c] = value == "x" ? VALUE_X : state_for_stored(*design.cells[c].lib, value == "1");
    }
    if (!header) throw AtpgError(context.options.setup + ": first line is not '# generated by ...'");
    for (size_t c = 0; c < design.cells.size(); c++)
        if (held_storage(context, c) && !seen.count(c))
            throw AtpgError(context.options.setup + ": no value for " + design.cells[c].name);
    note(format("setup: %zu held storage elements read from %s", seen.size(), context.options.setup.c_str()));
}

ModelOptions model_options(const Context& context, int frames) {
    ModelOptions options;
    options.frames = frames;
    options.held = context.options.held;
    options.frame_constant_ports = {"clk", "tck", "scan_en"};
    options.storage_value = context.storage;
    return options;
}

// Memory capture: every pulse reads and writes the macros; outputs strobed before the last
// pulse of a stuck-at pattern, never in a transition pattern.
ModelOptions memory_model_options(const Context& context, bool transition) {
    ModelOptions options = model_options(context, context.options.memory_pulses);
    options.memory = true;
    options.strobe_last = !transition;
    return options;
}

// PATTERNS
struct PatternSet {
    const Model* model = nullptr;
    bool transition = false;
    std::vector<std::vector<uint8_t>> inputs;  // per pattern, per model input
};

struct RandomSource {
    uint64_t state;
    uint64_t next() {
        uint64_t z = (state += 0x9e3779b97f4a7c15ull);
        z = (z ^ (z >> 30)) * 0xbf58476d1ce4e5b9ull;
        z = (z ^ (z >> 27)) * 0x94d049bb133111ebull;
        return z ^ (z >> 31);
    }
};

// Values of one pattern for model inputs, free ones drawn at random; axi_phase of a transition pattern
// is 10 or 01.
void random_fill(const Model& model, bool transition, std::vector<uint8_t>& values, RandomSource& random) {
    size_t pulses = model.axi_inputs.size();
    if (transition && pulses >= 2) {
        uint8_t& launch = values[model.axi_inputs[pulses - 2]];
        uint8_t& capture = values[model.axi_inputs[pulses - 1]];
        if (launch > 1 && capture > 1) launch = random.next() & 1;
        if (launch > 1) launch = 1 - capture;
        if (capture > 1) capture = 1 - launch;
    }
    for (auto& value : values)
        if (value > 1) value = random.next() & 1;
}

std::vector<Word> pack(const Model& model, const std::vector<std::vector<uint8_t>>& patterns, size_t first, int count) {
    std::vector<Word> words(model.inputs.size());
    for (int lane = 0; lane < count; lane++) {
        const auto& values = patterns[first + lane];
        for (size_t i = 0; i < words.size(); i++) {
            if (values[i] == 1) words[i].one |= 1ull << lane;
            else if (values[i] == 0) words[i].zero |= 1ull << lane;
        }
    }
    return words;
}

Fault fault_of(const FaultEntry& entry) { return Fault{entry.site, (uint8_t)(entry.model & 1), entry.model >= 2}; }

// Patterns in which a scan flop's capture value is known and differs from its value after launch.
std::vector<uint64_t> capture_toggles(const Model& model, const std::vector<Word>& good, uint64_t valid) {
    std::vector<uint64_t> toggles(model.captures.size(), 0);
    if (model.first_captures.empty()) return toggles;
    for (size_t i = 0; i < model.captures.size(); i++) {
        const Word& capture = good[model.captures[i]];
        const Word& launch = good[model.first_captures[i]];
        toggles[i] = ((capture.one & launch.zero) | (capture.zero & launch.one)) & valid;
    }
    return toggles;
}

// A clock-network transition fault fails where a scan flop behind the site toggles in capture.
uint64_t clock_detect(const Context& context, const FaultEntry& fault, const std::vector<uint64_t>& toggles) {
    uint64_t detected = 0;
    for (int flop : context.clock_flops[fault.site]) detected |= toggles[flop];
    return detected;
}

// Detecting patterns of each target fault in one block of up to 64 patterns.
std::vector<uint64_t> detect_block(const Context& context, const Model& model, const std::vector<Word>& good,
                                   uint64_t valid, const std::vector<FaultEntry>& faults, const std::vector<int>& targets,
                                   std::vector<FaultScratch>& scratch, int threads) {
    std::vector<uint64_t> toggles;
    for (int index : targets)
        if (faults[index].clock) {
            toggles = capture_toggles(model, good, valid);
            break;
        }
    std::vector<uint64_t> detected(targets.size());
    parallel_for(targets.size(), threads, [&](int i, int thread) {
        const FaultEntry& fault = faults[targets[i]];
        detected[i] = fault.clock ? clock_detect(context, fault, toggles)
                                  : fault_simulate(model, good, valid, fault_of(fault), scratch[thread]);
    });
    return detected;
}

// Simulate patterns against the listed faults with dropping; sets pattern and class DT. Returns
// detection counts per pattern.
std::vector<int> simulate_set(const Context& context, const Model& model, const std::vector<std::vector<uint8_t>>& patterns,
                              size_t first, std::vector<FaultEntry>& faults, std::vector<int>& targets, int threads,
                              int pattern_offset) {
    std::vector<int> counts(patterns.size() - first, 0);
    std::vector<FaultScratch> scratch(threads);
    for (size_t block = first; block < patterns.size(); block += 64) {
        int count = std::min<size_t>(64, patterns.size() - block);
        uint64_t valid = count == 64 ? ~0ull : (1ull << count) - 1;
        auto words = pack(model, patterns, block, count);
        std::vector<Word> good;
        good_simulate(model, words, good);
        auto detected = detect_block(context, model, good, valid, faults, targets, scratch, threads);
        std::vector<int> remaining;
        for (size_t i = 0; i < targets.size(); i++) {
            if (!detected[i]) {
                remaining.push_back(targets[i]);
                continue;
            }
            int lane = __builtin_ctzll(detected[i]);
            faults[targets[i]].cls = DT;
            faults[targets[i]].pattern = pattern_offset + block + lane;
            counts[block + lane - first]++;
        }
        targets.swap(remaining);
    }
    return counts;
}

// STRUCTURAL ANALYSIS
std::vector<uint8_t> constant_values(const Model& model) {
    std::vector<Word> inputs(model.inputs.size(), Word{0, 0}), values;
    good_simulate(model, inputs, values);
    std::vector<uint8_t> result(model.size, VALUE_X);
    for (int node = 0; node < model.size; node++) {
        if (values[node].one & 1) result[node] = 1;
        else if (values[node].zero & 1) result[node] = 0;
    }
    return result;
}

bool sensitizable(const Model& model, int node, int position, const std::vector<uint8_t>& constants) {
    int start = model.fanin_start[node], count = model.fanin_start[node + 1] - start;
    std::vector<int> free;
    Word low[64], high[64];
    for (int k = 0; k < count; k++) {
        uint8_t value = constants[model.fanins[start + k]];
        if (k == position) continue;
        if (value == VALUE_X) free.push_back(k);
        low[k] = high[k] = value == 1 ? Word{~0ull, 0} : value == 0 ? Word{0, ~0ull} : Word{0, 0};
    }
    low[position] = {0, ~0ull};
    high[position] = {~0ull, 0};
    static const uint64_t lanes[6] = {0xAAAAAAAAAAAAAAAAull, 0xCCCCCCCCCCCCCCCCull, 0xF0F0F0F0F0F0F0F0ull,
                                      0xFF00FF00FF00FF00ull, 0xFFFF0000FFFF0000ull, 0xFFFFFFFF00000000ull};
    int outer = free.size() > 6 ? 1 << (free.size() - 6) : 1;
    for (int round = 0; round < outer; round++) {
        for (size_t f = 0; f < free.size(); f++) {
            uint64_t bits = f < 6 ? lanes[f] : (((round >> (f - 6)) & 1) ? ~0ull : 0);
            low[free[f]] = high[free[f]] = {bits, ~bits};
        }
        const Program& program = model.programs[model.program[node]];
        Word a = run_program(program, low), b = run_program(program, high);
        if ((a.one & b.zero) | (a.zero & b.one)) return true;
    }
    return false;
}

// Nodes with a path to an observation point that the constants do not block.
std::vector<uint8_t> observable_nodes(const Model& model, const std::vector<uint8_t>& constants,
                                      std::vector<uint8_t>& position_ok, const std::vector<uint8_t>& observed) {
    std::vector<uint8_t> observable(model.size, 0);
    position_ok.assign(model.fanins.size(), 0);
    for (int node = model.size - 1; node >= 0; node--) {
        if (observed[node]) observable[node] = 1;
        if (!observable[node] || model.kind[node] != NODE_GATE) continue;
        for (int k = model.fanin_start[node]; k < model.fanin_start[node + 1]; k++)
            if (sensitizable(model, node, k - model.fanin_start[node], constants)) {
                position_ok[k] = 1;
                observable[model.fanins[k]] = 1;
            }
    }
    return observable;
}

// union-find
int find(std::vector<int>& parent, int item) {
    while (parent[item] != item) item = parent[item] = parent[parent[item]];
    return item;
}


// FAULT LIST
struct Structure {
    std::vector<int> dc_chain;            // per stuck-at fault, -1 none
    std::vector<std::string> dc_reason;
    std::vector<uint8_t> scan_only;       // per site
    std::vector<uint8_t> tap_domain;      // per site
    std::vector<uint8_t> reaches_sram, reaches_tap;  // per site
};

Structure structure(const Context& context) {
    const Design& design = context.design;
    const ScanInfo& scan = context.scan;
    Structure result;
    int sites = context.sites.size();
    result.dc_chain.assign(2 * sites, -1);
    result.dc_reason.assign(2 * sites, "");
    result.scan_only.assign(sites, 0);
    result.tap_domain.assign(sites, 0);
    auto site_of = [&](PinRef pin) {
        return pin.cell < 0 ? (int)context.sites.size() - (int)design.ports.size() + pin.pin
                            : context.site_index.at(design.cells[pin.cell].name + "/" + design.cells[pin.cell].lib->pins[pin.pin].name);
    };
    auto mark = [&](int site, int stuck, int chain, const char* reason) {
        int fault = 2 * site + stuck;
        if (result.dc_chain[fault] >= 0) return;
        result.dc_chain[fault] = chain;
        result.dc_reason[fault] = reason;
    };
    for (size_t i = 0; i < scan.scan_path.size(); i++) {
        int site = site_of(scan.scan_path[i]);
        mark(site, 0, scan.scan_path_chain[i], "scan-path");
        mark(site, 1, scan.scan_path_chain[i], "scan-path");
        const PinRef& pin = scan.scan_path[i];
        bool flop_output = pin.cell >= 0 && design.cells[pin.cell].lib->kind == CELL_FLOP &&
                           design.cells[pin.cell].lib->pins[pin.pin].direction == PIN_OUTPUT;
        if (!flop_output) result.scan_only[site] = 1;
    }
    // A fault on a scan_en branch stops the shift of every chain below it, so its
    // chain is the lowest one that the branch reaches, not the first chain.
    std::map<int, int> gate_chain, path_chain;
    for (size_t c = 0; c < design.cells.size(); c++)
        if (scan.chain_of_cell[c] >= 0)
            for (int gate : context.clocks[c].gates) {
                auto found = gate_chain.find(gate);
                if (found == gate_chain.end() || found->second > scan.chain_of_cell[c]) gate_chain[gate] = scan.chain_of_cell[c];
            }
    for (size_t i = 0; i < scan.scan_path.size(); i++)
        if (scan.scan_path[i].cell >= 0) {
            int key = scan.scan_path[i].cell;
            auto found = path_chain.find(key);
            if (found == path_chain.end() || found->second > scan.scan_path_chain[i]) path_chain[key] = scan.scan_path_chain[i];
        }
    std::map<int, int> scan_out_chain;
    for (auto& chain : scan.chains)
        if (chain.scan_out_port >= 0) scan_out_chain[design.ports[chain.scan_out_port].net] = chain.index;
    const int none = 1 << 30;
    std::vector<int> net_chain(design.net_names.size(), -1);
    std::function<int(int)> chain_below_net;
    std::function<int(const PinRef&)> chain_below_pin = [&](const PinRef& pin) {
        if (pin.cell < 0) return pin.pin < (int)design.ports.size() && design.ports[pin.pin].input
                                   ? chain_below_net(design.ports[pin.pin].net) : none;
        const Cell& cell = design.cells[pin.cell];
        if (cell.lib->pins[pin.pin].direction == PIN_OUTPUT)
            return cell.nets[pin.pin] >= 0 ? chain_below_net(cell.nets[pin.pin]) : none;
        if (scan.chain_of_cell[pin.cell] >= 0) return scan.chain_of_cell[pin.cell];
        if (cell.lib->kind == CELL_GATE) {
            auto found = gate_chain.find(pin.cell);
            return found == gate_chain.end() ? none : found->second;
        }
        int best = none;
        auto on_path = path_chain.find(pin.cell);
        if (on_path != path_chain.end()) best = on_path->second;
        if (cell.lib->kind == CELL_COMB)
            for (int output : cell.lib->outputs)
                if (cell.nets[output] >= 0) {
                    auto port = scan_out_chain.find(cell.nets[output]);
                    if (port != scan_out_chain.end()) best = std::min(best, port->second);
                    if (cell.lib->buffer >= 0) best = std::min(best, chain_below_net(cell.nets[output]));
                }
        return best;
    };
    chain_below_net = [&](int net) {
        if (net_chain[net] != -1) return net_chain[net];
        net_chain[net] = none;
        int best = none;
        auto port = scan_out_chain.find(net);
        if (port != scan_out_chain.end()) best = port->second;
        for (auto& load : design.loads[net]) best = std::min(best, chain_below_pin(load));
        return net_chain[net] = best;
    };
    for (size_t i = 0; i < scan.scan_enable_tree.size(); i++) {
        const PinRef& pin = scan.scan_enable_tree[i];
        int site = site_of(pin);
        int chain = chain_below_pin(pin);
        if (chain != none) mark(site, 1 - scan.scan_enable_shift[i], chain, "scan-enable");
        result.scan_only[site] = 1;
    }
    for (size_t c = 0; c < design.cells.size(); c++) {
        const Cell& cell = design.cells[c];
        if (scan.chain_of_cell[c] >= 0) {
            for (auto& pin : context.clocks[c].path) {
                int site = site_of(pin);
                mark(site, 0, scan.chain_of_cell[c], "shift-clock");
                mark(site, 1, scan.chain_of_cell[c], "shift-clock");
            }
            if (cell.lib->kind == CELL_LATCH)
                for (size_t pin = 0; pin < cell.nets.size(); pin++) result.scan_only[site_of({(int)c, (int)pin})] = 1;
            if (cell.lib->kind == CELL_FLOP)
                for (const char* name : {"SE", "SI"})
                    if (cell.lib->pin(name) >= 0) result.scan_only[site_of({(int)c, cell.lib->pin(name)})] = 1;
        }
    }
    for (int c : scan.scan_out_gates)
        for (size_t pin = 0; pin < design.cells[c].nets.size(); pin++) result.scan_only[site_of({c, (int)pin})] = 1;

    // TAP domain: storage and gates clocked from tck, and their clock paths
    std::vector<uint8_t> tap_cell(design.cells.size(), 0);
    for (size_t c = 0; c < design.cells.size(); c++) {
        const ClockInfo& clock = context.clocks[c];
        if (clock.root_port < 0 || design.ports[clock.root_port].name != "tck") continue;
        tap_cell[c] = 1;
        for (auto& pin : clock.path) result.tap_domain[site_of(pin)] = 1;
        for (size_t pin = 0; pin < design.cells[c].nets.size(); pin++) result.tap_domain[site_of({(int)c, (int)pin})] = 1;
    }

    // nets whose fanout reaches SRAM inputs or TAP storage through logic
    std::vector<uint8_t> net_sram(design.net_names.size(), 0), net_tap(design.net_names.size(), 0);
    auto spread = [&](std::vector<uint8_t>& marks, auto is_sink) {
        std::vector<int> queue;
        for (size_t c = 0; c < design.cells.size(); c++)
            if (is_sink(c))
                for (int pin : design.cells[c].lib->inputs)
                    if (design.cells[c].nets[pin] >= 0 && !marks[design.cells[c].nets[pin]]) {
                        marks[design.cells[c].nets[pin]] = 1;
                        queue.push_back(design.cells[c].nets[pin]);
                    }
        while (!queue.empty()) {
            int net = queue.back();
            queue.pop_back();
            PinRef driver = design.driver[net];
            if (driver.cell < 0) continue;
            const Cell& cell = design.cells[driver.cell];
            if (cell.lib->kind != CELL_COMB && cell.lib->kind != CELL_GATE) continue;
            for (int pin : cell.lib->inputs)
                if (cell.nets[pin] >= 0 && !marks[cell.nets[pin]]) {
                    marks[cell.nets[pin]] = 1;
                    queue.push_back(cell.nets[pin]);
                }
        }
    };
    spread(net_sram, [&](size_t c) { return design.cells[c].lib->kind == CELL_MACRO; });
    spread(net_tap, [&](size_t c) { return tap_cell[c] != 0; });
    result.reaches_sram.assign(sites, 0);
    result.reaches_tap.assign(sites, 0);
    for (int s = 0; s < sites; s++) {
        const Site& site = context.sites[s];
        if (site.net < 0) continue;
        if (site.cell >= 0 && design.cells[site.cell].lib->pins[site.pin].direction == PIN_INPUT) {
            const Cell& cell = design.cells[site.cell];
            if (cell.lib->kind == CELL_MACRO) result.reaches_sram[s] = 1;
            if (tap_cell[site.cell]) result.reaches_tap[s] = 1;
            if (cell.lib->kind == CELL_COMB || cell.lib->kind == CELL_GATE)
                for (int output : cell.lib->outputs)
                    if (cell.nets[output] >= 0) {
                        result.reaches_sram[s] |= net_sram[cell.nets[output]];
                        result.reaches_tap[s] |= net_tap[cell.nets[output]];
                    }
        } else {
            result.reaches_sram[s] = net_sram[site.net];
            result.reaches_tap[s] = net_tap[site.net];
        }
    }
    return result;
}

// Equivalence collapsing over fanout-free nets and cell functions.
void collapse(const Context& context, std::vector<FaultEntry>& faults, int base, bool transition) {
    const Design& design = context.design;
    int sites = context.sites.size();
    std::vector<int> parent(2 * sites);
    std::iota(parent.begin(), parent.end(), 0);
    auto unite = [&](int a, int b) {
        if (faults[base + a].cls != faults[base + b].cls) return;
        if (context.clock_site[a / 2] != context.clock_site[b / 2]) return;
        a = find(parent, a);
        b = find(parent, b);
        if (a != b) parent[std::max(a, b)] = std::min(a, b);
    };
    auto site_of = [&](PinRef pin) {
        return pin.cell < 0 ? sites - (int)design.ports.size() + pin.pin : context.site_index.at(design.cells[pin.cell].name + "/" + design.cells[pin.cell].lib->pins[pin.pin].name);
    };
    for (size_t net = 0; net < design.net_names.size(); net++) {
        PinRef driver = design.driver[net];
        if (driver.cell < -1 || design.loads[net].size() != 1) continue;
        int a = site_of(driver), b = site_of(design.loads[net][0]);
        unite(2 * a, 2 * b);
        unite(2 * a + 1, 2 * b + 1);
    }
    for (size_t c = 0; c < design.cells.size(); c++) {
        const Cell& cell = design.cells[c];
        const LibCell& lib = *cell.lib;
        if (lib.kind != CELL_COMB || lib.outputs.size() != 1) continue;
        int output = site_of({(int)c, lib.outputs[0]});
        if (transition) {
            if (lib.buffer < 0) continue;
            int input = site_of({(int)c, lib.inputs[0]});
            unite(2 * input, 2 * output + lib.buffer);
            unite(2 * input + 1, 2 * output + 1 - lib.buffer);
            continue;
        }
        std::map<std::string, int> names;
        for (size_t k = 0; k < lib.inputs.size(); k++) names[lib.pins[lib.inputs[k]].name] = k;
        Program program = compile_expression(lib.pins[lib.outputs[0]].function, names);
        for (size_t k = 0; k < lib.inputs.size(); k++)
            for (int value = 0; value < 2; value++) {
                std::vector<Word> inputs(lib.inputs.size(), Word{0, 0});
                inputs[k] = value ? Word{1, 0} : Word{0, 1};
                Word result = run_program(program, inputs.data());
                int forced = (result.one & 1) ? 1 : (result.zero & 1) ? 0 : -1;
                if (forced < 0) continue;
                unite(2 * site_of({(int)c, lib.inputs[k]}) + value, 2 * output + forced);
            }
    }
    if (transition)
        for (int site = 0; site < sites; site++)
            if (context.clock_site[site]) unite(2 * site, 2 * site + 1);
    for (int i = 0; i < 2 * sites; i++) faults[base + i].representative = base + find(parent, i);
}

// CLASSIFICATION AND GENERATION FOR ONE FAULT MODEL
struct Run {
    const Model* model = nullptr;
    bool transition = false;
    int base = 0;  // first fault index
    PatternSet patterns;
    double seconds_random = 0, seconds_deterministic = 0, seconds_compaction = 0;
    bool time_limited = false;
    long secondary_faults = 0;
    size_t retried = 0;
    std::set<std::string> unproven_holds;  // held storage whose capture value is not its setup value for every pattern
    int holds = 0;
    int random_patterns = 0, deterministic_patterns = 0, podem_calls = 0;
    std::map<std::string, int> hold_violations;
    bool memory = false;
    std::vector<std::pair<int, Class>> gained;  // faults first detected here, with their class before
    int memory_tests = 0, memory_untestable = 0, memory_aborted = 0;
    const char* kind() const { return memory ? (transition ? "memory_transition" : "memory") : (transition ? "transition" : "stuck"); }
};

// A pin that shares its net with another input of the same cell, and whose stuck value leaves
// every output as it is for every value of the cell's input nets, is redundant. Synthesis maps
// two-input terms onto AO32, OA332 and similar cells with one net on two pins, which gives many
// of these. Returns the other pin.
std::string shared_net_redundancy(const Context& context, int site, int stuck) {
    const Site& where = context.sites[site];
    if (where.cell < 0 || where.net < 0) return "";
    const Cell& cell = context.design.cells[where.cell];
    const LibCell& lib = *cell.lib;
    if (lib.kind != CELL_COMB || lib.pins[where.pin].direction != PIN_INPUT) return "";
    std::string other;
    std::vector<int> nets;
    for (int pin : lib.inputs) {
        // An open input is no net that the enumeration below may share.
        if (cell.nets[pin] < 0) return "";
        if (pin != where.pin && cell.nets[pin] == where.net) other = lib.pins[pin].name;
        if (std::find(nets.begin(), nets.end(), cell.nets[pin]) == nets.end()) nets.push_back(cell.nets[pin]);
    }
    if (other.empty() || nets.size() > 10) return "";
    std::map<std::string, int> names;
    for (size_t k = 0; k < lib.inputs.size(); k++) names[lib.pins[lib.inputs[k]].name] = k;
    for (int output : lib.outputs) {
        Program program = compile_expression(lib.pins[output].function, names);
        for (int combo = 0; combo < (1 << nets.size()); combo++) {
            std::vector<Word> good(lib.inputs.size()), faulty;
            for (size_t k = 0; k < lib.inputs.size(); k++) {
                int position = std::find(nets.begin(), nets.end(), cell.nets[lib.inputs[k]]) - nets.begin();
                good[k] = ((combo >> position) & 1) ? Word{1, 0} : Word{0, 1};
            }
            faulty = good;
            faulty[std::find(lib.inputs.begin(), lib.inputs.end(), where.pin) - lib.inputs.begin()] =
                stuck ? Word{1, 0} : Word{0, 1};
            Word a = run_program(program, good.data()), b = run_program(program, faulty.data());
            if ((a.one & 1) != (b.one & 1) || (a.zero & 1) != (b.zero & 1)) return "";
        }
    }
    return other;
}

// Only a value held for the whole test ties logic: the setup constants, the ports that the tester
// holds (rst_n, trst_n, tck, tms, tdi), tie cells and netlist constants. clk and scan_en take their
// capture values in each pattern only, so a site that they fix is untestable under the protocol.
Class tie_class(const std::string& source) {
    if (source.rfind("port clk,", 0) == 0 || source.rfind("port scan_en", 0) == 0) return AP;
    if (source.rfind("port ", 0) == 0) return source.find("held by the test protocol") != std::string::npos ? UT : AP;
    if (source.rfind("SRAM ", 0) == 0 || source.rfind("undriven ", 0) == 0) return AP;
    return UT;
}

// Origin of a constant node. Where several constant inputs hold a gate, one that the whole test
// holds is named before scan_en or clk.
std::string tie_source(const Model& model, const std::vector<uint8_t>& constants, int node, const Design& design,
                       std::map<int, std::string>& memo, int depth = 0) {
    auto known = memo.find(node);
    if (known != memo.end()) return known->second;
    auto label = model.labels.find(node);
    if (label != model.labels.end()) return memo[node] = label->second;
    std::string fallback;
    if (model.kind[node] == NODE_GATE && depth < 400)
        for (int k = model.fanin_start[node]; k < model.fanin_start[node + 1]; k++) {
            if (constants[model.fanins[k]] > 1) continue;
            std::string source = tie_source(model, constants, model.fanins[k], design, memo, depth + 1);
            if (tie_class(source) == UT) return memo[node] = source;
            if (fallback.empty()) fallback = source;
        }
    if (fallback.empty()) {
        int cell = model.node_cell[node];
        fallback = cell >= 0 ? "cell " + design.cells[cell].name : "constant";
    }
    return memo[node] = fallback;
}

// The constant that closes the first gate on the way from a node towards the given nodes.
std::string blocking_source(const Model& model, const std::vector<uint8_t>& constants, int start,
                            const std::vector<uint8_t>& toward, const Design& design, std::map<int, std::string>& memo) {
    std::vector<int> queue{start};
    std::set<int> seen{start};
    for (size_t head = 0; head < queue.size() && head < 20000; head++) {
        int node = queue[head];
        for (int f = model.fanout_start[node]; f < model.fanout_start[node + 1]; f++) {
            int next = model.fanouts[f];
            if (model.kind[next] != NODE_GATE || !toward[next]) continue;
            int first = model.fanin_start[next], count = model.fanin_start[next + 1] - first;
            for (int k = 0; k < count; k++) {
                if (model.fanins[first + k] != node || sensitizable(model, next, k, constants)) continue;
                std::string found;
                for (int j = 0; j < count; j++) {
                    int side = model.fanins[first + j];
                    if (j == k || constants[side] > 1) continue;
                    std::string source = format("%d from %s", constants[side],
                                                tie_source(model, constants, side, design, memo).c_str());
                    if (found.empty() || tie_class(source.substr(source.find(" from ") + 6)) == UT) found = source;
                }
                if (!found.empty()) return found;
            }
            if (seen.insert(next).second) queue.push_back(next);
        }
    }
    return "";
}

// Constants of every capture: as constant_values, with clk left free, since data sees it low only
// because the capture samples before the pulse.
std::vector<uint8_t> whole_test_constants(const Model& model) {
    std::vector<Word> values(model.size);
    std::vector<uint8_t> result(model.size, VALUE_X);
    Word local[64];
    for (int node = 0; node < model.size; node++) {
        if (model.kind[node] == NODE_INPUT) continue;
        if (model.kind[node] == NODE_CONST) {
            auto label = model.labels.find(node);
            bool per_pattern = label != model.labels.end() && label->second.rfind("port clk,", 0) == 0;
            uint8_t value = per_pattern ? VALUE_X : model.constant[node];
            values[node] = value == 1 ? Word{1, 0} : value == 0 ? Word{0, 1} : Word{0, 0};
        } else {
            int start = model.fanin_start[node], end = model.fanin_start[node + 1];
            for (int k = start; k < end; k++) local[k - start] = values[model.fanins[k]];
            values[node] = run_program(model.programs[model.program[node]], local);
        }
        if (values[node].one & 1) result[node] = 1;
        else if (values[node].zero & 1) result[node] = 0;
    }
    return result;
}

void classify_structure(const Context& context, const Structure& structure, std::vector<FaultEntry>& faults, Run& run,
                        std::vector<uint8_t>& skip_podem) {
    const Model& model = *run.model;
    const Design& design = context.design;
    auto constants = constant_values(model);
    std::vector<uint8_t> position_ok, output_position_ok, sram_position_ok;
    auto observable = observable_nodes(model, constants, position_ok, model.is_observed);
    std::vector<uint8_t> at_outputs(model.size, 0);
    for (int node : model.last_po_nodes) at_outputs[node] = 1;
    auto output_observable = observable_nodes(model, constants, output_position_ok, at_outputs);
    // Ties and blocks are judged with clk free, so that none rests on clk being low.
    auto whole = whole_test_constants(model);
    std::vector<uint8_t> open_position_ok, open_sram_position_ok;
    auto open_observable = observable_nodes(model, whole, open_position_ok, model.is_observed);

    // SRAM inputs, with and without the constants
    std::vector<uint8_t> at_srams(model.size, 0), toward_srams(model.size, 0);
    for (size_t c = 0; c < design.cells.size(); c++) {
        if (design.cells[c].lib->kind != CELL_MACRO) continue;
        for (int pin : design.cells[c].lib->inputs) {
            int node = model.site_value[model.pin_base[c] + pin];
            if (node >= 0) at_srams[node] = 1;
        }
    }
    auto sram_observable = observable_nodes(model, constants, sram_position_ok, at_srams);
    auto open_sram_observable = observable_nodes(model, whole, open_sram_position_ok, at_srams);
    for (int node = model.size - 1; node >= 0; node--) {
        if (at_srams[node]) toward_srams[node] = 1;
        if (!toward_srams[node] || model.kind[node] != NODE_GATE) continue;
        for (int k = model.fanin_start[node]; k < model.fanin_start[node + 1]; k++) toward_srams[model.fanins[k]] = 1;
    }
    std::vector<uint8_t> toward_observed(model.size, 0);
    for (int node = model.size - 1; node >= 0; node--) {
        if (model.is_observed[node]) toward_observed[node] = 1;
        if (!toward_observed[node] || model.kind[node] != NODE_GATE) continue;
        for (int k = model.fanin_start[node]; k < model.fanin_start[node + 1]; k++) toward_observed[model.fanins[k]] = 1;
    }
    std::map<int, std::string> memo;
    // the constant that blocks a site on its way towards the given nodes, empty when none does
    auto blocked_by = [&](int site, int node, const std::vector<uint8_t>& toward) {
        std::string source = model.site_stem[site] ? blocking_source(model, whole, node, toward, design, memo) : "";
        for (int k = model.injection_start[site]; k < model.injection_start[site + 1] && source.empty(); k++) {
            auto [target, position] = model.injections[k];
            if (!toward[target]) continue;
            if (sensitizable(model, target, position, whole)) {
                source = blocking_source(model, whole, target, toward, design, memo);
                continue;
            }
            int begin = model.fanin_start[target], end = model.fanin_start[target + 1];
            for (int j = begin; j < end; j++) {
                if (j - begin == position || whole[model.fanins[j]] > 1) continue;
                std::string found = format("%d from %s", whole[model.fanins[j]],
                                           tie_source(model, whole, model.fanins[j], design, memo).c_str());
                if (source.empty() || tie_class(found.substr(found.find(" from ") + 6)) == UT) source = found;
            }
        }
        return source;
    };
    auto reached = [&](int site, int node, const std::vector<uint8_t>& nodes, const std::vector<uint8_t>& positions) {
        if (model.site_stem[site] && nodes[node]) return true;
        for (int k = model.injection_start[site]; k < model.injection_start[site + 1]; k++) {
            auto [target, position] = model.injections[k];
            if (nodes[target] && positions[model.fanin_start[target] + position]) return true;
        }
        return false;
    };

    // Nodes that can change between launch and capture: the scan states, axi_phase, the unknowns and
    // what they feed. The other inputs are held through both frames.
    std::vector<uint8_t> moving(model.size, 0);
    for (int input : model.state_inputs) moving[model.inputs[input]] = 1;
    for (int input : model.axi_inputs) moving[model.inputs[input]] = 1;
    for (int node = 0; node < model.size; node++) {
        if (model.kind[node] == NODE_CONST && model.constant[node] >= VALUE_X) moving[node] = 1;
        if (model.kind[node] != NODE_GATE) continue;
        for (int k = model.fanin_start[node]; k < model.fanin_start[node + 1] && !moving[node]; k++)
            moving[node] = moving[model.fanins[k]];
    }

    int sites = context.sites.size();
    for (int i = 0; i < 2 * sites; i++) {
        FaultEntry& fault = faults[run.base + i];
        if (fault.representative != run.base + i || fault.cls != NONE) continue;
        int site = fault.site, stuck = fault.model & 1;
        if (fault.clock) {
            if (context.clock_flops[site].empty()) {
                fault.cls = UB;
                fault.detail = "clock reaches no scan flop, so a missed capture pulse is never unloaded";
            }
            continue;
        }
        int node = model.site_value[site];
        if (node < 0) {
            fault.cls = UB;
            fault.detail = "unconnected pin";
            continue;
        }
        std::string other = shared_net_redundancy(context, site, stuck);
        if (!other.empty()) {
            fault.cls = UR;
            fault.detail = "shared-net: pin " + other + " is on the same net, and the cell's outputs never change";
            continue;
        }
        uint8_t value = constants[node];
        if (!run.transition && value == stuck) {
            if (whole[node] != value) {
                fault.cls = AP;
                fault.detail = "data driven from clk, which is low whenever the capture samples it";
                continue;
            }
            std::string source = tie_source(model, whole, node, design, memo);
            fault.cls = tie_class(source);
            fault.detail = format("tied %d from %s", value, source.c_str());
            continue;
        }
        if (run.transition) {
            // A slow-to-rise site must be 0 at launch and 1 in capture, a slow-to-fall one the reverse.
            int first = model.counterpart[node];
            uint8_t launch = first >= 0 ? constants[first] : VALUE_X;
            bool final_fixed = value == stuck, initial_fixed = launch == 1 - stuck;
            if (final_fixed || initial_fixed) {
                int tied = final_fixed ? node : first;
                std::string source = tie_source(model, whole, tied, design, memo);
                fault.cls = tie_class(source);
                fault.detail = format("tied %d from %s, so the site never %s", constants[tied], source.c_str(),
                                      stuck ? "falls" : "rises");
                // A clock used as data pulses between launch and capture, which the frames do not show.
                if (whole[tied] != constants[tied]) {
                    fault.cls = ND;
                    fault.detail = "data driven from clk, which pulses between launch and capture; not modelled";
                }
                continue;
            }
            if (first == node) {
                fault.cls = AP;
                fault.detail = "primary input, held through launch and capture by the test protocol";
                continue;
            }
            if (!moving[node]) {
                fault.cls = AP;
                fault.detail = "driven only from primary inputs, which the test protocol holds through launch and capture";
                continue;
            }
        }
        if (!reached(site, node, observable, position_ok)) {
            if (structure.tap_domain[site] || structure.reaches_tap[site]) {
                fault.cls = AT;
                fault.detail = "TAP domain, tck stopped";
            } else if (run.transition && reached(site, node, output_observable, output_position_ok)) {
                fault.cls = AP;
                fault.detail = "observable only at primary outputs, which transition patterns do not strobe";
            } else if (structure.reaches_sram[site] &&
                       ((context.sites[site].cell >= 0 && design.cells[context.sites[site].cell].lib->kind == CELL_MACRO) ||
                        reached(site, node, sram_observable, sram_position_ok))) {
                fault.cls = AX;
                fault.detail = "observed only at SRAM inputs";
            } else if (structure.reaches_sram[site] && reached(site, node, open_sram_observable, open_sram_position_ok)) {
                fault.cls = AP;
                fault.detail = "blocked from the SRAM inputs by clk, which is low whenever the capture samples data";
            } else if (structure.reaches_sram[site]) {
                std::string source = blocked_by(site, node, toward_srams);
                fault.cls = source.empty() ? UB : tie_class(source.substr(source.find(" from ") + 6));
                fault.detail = source.empty() ? "no sensitizable path to the SRAM inputs under the constants"
                                              : "blocked from the SRAM inputs by " + source;
            } else if (reached(site, node, open_observable, open_position_ok)) {
                fault.cls = AP;
                fault.detail = "blocked by clk, which is low whenever the capture samples data";
            } else {
                // A setup constant or a held port that closes the way is named, and the fault is tied by it.
                std::string source = blocked_by(site, node, toward_observed);
                Class cls = source.empty() ? UB : tie_class(source.substr(source.find(" from ") + 6));
                fault.cls = cls == UT ? UT : UB;
                fault.detail = cls == UT ? "blocked by " + source
                             : run.transition ? "no sensitizable path to a captured flop"
                                              : "no sensitizable path to an observation point";
                if (cls != UT && !source.empty()) fault.detail += ", closed by " + source;
            }
            continue;
        }
        if (structure.tap_domain[site]) skip_podem[run.base + i] = 1;
    }
}

// One PODEM target, or for a clock-network fault the capture sites of the scan flops behind it,
// tried in turn until one of them has a test.
PodemResult search_fault(const Context& context, const Model& model, const PodemStatic& data, const FaultEntry& fault,
                         const PodemOptions& options, PodemScratch& scratch, std::vector<uint8_t>& cube) {
    if (!fault.clock) return podem(model, data, fault_of(fault), options, scratch, cube);
    const auto& flops = context.clock_flops[fault.site];
    const size_t tried = 8;
    PodemResult result = PODEM_UNTESTABLE;
    for (size_t k = 0; k < flops.size() && k < tried; k++)
        for (uint8_t stuck = 0; stuck < 2; stuck++) {
            Fault capture{model.capture_site_base + flops[k], stuck, true};
            PodemResult found = podem(model, data, capture, options, scratch, cube);
            if (found == PODEM_TEST) return found;
            if (found == PODEM_ABORT) result = PODEM_ABORT;
        }
    return flops.size() > tried ? PODEM_ABORT : result;
}

// Dynamic compaction: with the primary fault's cube fixed, faults further down the queue (every
// stride-th from start, so that no two cubes of a batch share one) are searched with a small
// backtrack limit, and each test found grows the cube.
void grow_cube(const Context& context, const Model& model, const PodemStatic& data, const std::vector<FaultEntry>& faults,
               const std::vector<int>& queue, size_t start, size_t stride, PodemScratch& scratch, std::vector<uint8_t>& cube,
               int& added) {
    const Options& options = context.options;
    if (options.merge_tries <= 0) return;
    PodemOptions secondary;
    secondary.backtrack_limit = options.merge_backtracks;
    podem_fix(model, data, scratch, cube);
    std::vector<uint8_t> grown;
    for (int j = 0; j < options.merge_tries; j++) {
        size_t position = start + j * stride;
        if (position >= queue.size()) break;
        const FaultEntry& fault = faults[queue[position]];
        if (fault.cls != NONE) continue;
        if (search_fault(context, model, data, fault, secondary, scratch, grown) != PODEM_TEST) continue;
        podem_fix(model, data, scratch, grown);
        cube.swap(grown);
        added++;
    }
    podem_reset(model, data, scratch);
}

// Folds a cube into the first pattern it agrees with, or starts a new one. axi_phase must not
// become 1 in both frames.
void merge_cube(const Model& model, bool transition, const std::vector<uint8_t>& cube,
                std::vector<std::vector<uint8_t>>& merged) {
    std::vector<int> care;
    for (size_t i = 0; i < cube.size(); i++)
        if (cube[i] <= 1) care.push_back(i);
    for (auto& pattern : merged) {
        bool fits = true;
        for (int i : care)
            if (pattern[i] <= 1 && pattern[i] != cube[i]) {
                fits = false;
                break;
            }
        size_t pulses = model.axi_inputs.size();
        if (fits && transition && pulses >= 2) {
            auto value = [&](int frame) {
                int input = model.axi_inputs[frame];
                return pattern[input] <= 1 ? pattern[input] : cube[input];
            };
            fits = !(value(pulses - 2) == 1 && value(pulses - 1) == 1);
        }
        if (!fits) continue;
        for (int i : care) pattern[i] = cube[i];
        return;
    }
    merged.push_back(cube);
}

void generate(const Context& context, std::vector<FaultEntry>& faults, Run& run, const std::vector<uint8_t>& skip_podem) {
    const Model& model = *run.model;
    const Options& options = context.options;
    const char* name = run.transition ? "transition" : "stuck-at";
    int sites = context.sites.size();
    std::vector<int> targets;
    for (int i = 0; i < 2 * sites; i++) {
        const FaultEntry& fault = faults[run.base + i];
        if (fault.representative == run.base + i && fault.cls == NONE) targets.push_back(run.base + i);
    }
    size_t initial = targets.size();
    note(format("%s: %zu collapsed faults to simulate", name, initial));

    // random patterns, kept when they detect a new fault
    auto started = std::chrono::steady_clock::now();
    RandomSource random{options.seed * 1000003 + (run.transition ? 7 : 0)};
    int quiet = 0;
    for (int block = 0; block < options.random_blocks && !targets.empty(); block++) {
        std::vector<std::vector<uint8_t>> trial(64, std::vector<uint8_t>(model.inputs.size(), 2));
        for (auto& values : trial) random_fill(model, run.transition, values, random);
        std::vector<int> before = targets;
        auto counts = simulate_set(context, model, trial, 0, faults, targets, options.threads, 0);
        std::vector<int> renumber(64, -1);
        for (int lane = 0; lane < 64; lane++)
            if (counts[lane]) {
                renumber[lane] = run.patterns.inputs.size();
                run.patterns.inputs.push_back(trial[lane]);
            }
        size_t found = before.size() - targets.size();
        std::set<int> still(targets.begin(), targets.end());
        for (int index : before)
            if (!still.count(index)) faults[index].pattern = renumber[faults[index].pattern];
        quiet = found < std::max<size_t>(2, initial / 5000) ? quiet + 1 : 0;
        if (quiet >= 2) break;
    }
    run.random_patterns = run.patterns.inputs.size();
    run.seconds_random = seconds_since(started);
    note(format("%s: random patterns kept %d, %zu faults left (%.1f s)", name, run.random_patterns, targets.size(),
                run.seconds_random));

    // deterministic top-up
    started = std::chrono::steady_clock::now();
    PodemStatic data;
    podem_prepare(model, data);
    std::vector<PodemScratch> scratch(options.threads);
    std::vector<int> queue;
    for (int index : targets) {
        if (skip_podem[index]) {
            faults[index].cls = AT;
            faults[index].detail = "TAP domain, tck stopped";
        } else {
            queue.push_back(index);
        }
    }
    targets = queue;
    int merged_cubes = 0;
    double reported = 0;
    auto top_up = [&](const std::vector<int>& queue, int backtracks) {
        size_t cursor = 0;
        while (cursor < queue.size()) {
            if (seconds_since(started) - reported >= 120) {
                reported = seconds_since(started);
                note(format("%s: %zu of %zu targets, %zu faults left (%.0f s)", name, cursor, queue.size(), targets.size(),
                            reported));
            }
            if (options.podem_seconds > 0 && seconds_since(started) > options.podem_seconds) {
                run.time_limited = true;
                break;
            }
            std::vector<int> batch;
            while (cursor < queue.size() && (int)batch.size() < options.batch) {
                int index = queue[cursor++];
                if (faults[index].cls == NONE) batch.push_back(index);
            }
            if (batch.empty()) break;
            std::vector<PodemResult> results(batch.size());
            std::vector<std::vector<uint8_t>> cubes(batch.size());
            std::vector<Class> causes(batch.size(), UR);
            std::vector<int> secondary(batch.size(), 0);
            parallel_for(batch.size(), options.threads, [&](int i, int thread) {
                PodemOptions podem_options;
                podem_options.backtrack_limit = backtracks;
                const FaultEntry& fault = faults[batch[i]];
                results[i] = search_fault(context, model, data, fault, podem_options, scratch[thread], cubes[i]);
                // An aborted transition fault gets a second search that activates it in capture first.
                if (results[i] == PODEM_ABORT && run.transition) {
                    podem_options.site_first = true;
                    results[i] = search_fault(context, model, data, fault, podem_options, scratch[thread], cubes[i]);
                }
                if (results[i] == PODEM_TEST) {
                    grow_cube(context, model, data, faults, queue, cursor + i, batch.size(), scratch[thread], cubes[i],
                              secondary[i]);
                    return;
                }
                if (results[i] != PODEM_UNTESTABLE) return;
                std::vector<uint8_t> spare;
                if (run.transition && model.axi_inputs.size() == 2) {
                    PodemOptions relaxed = podem_options;
                    relaxed.axi_unconstrained = true;
                    if (search_fault(context, model, data, fault, relaxed, scratch[thread], spare) != PODEM_UNTESTABLE) {
                        causes[i] = AA;
                        return;
                    }
                }
                PodemOptions open_x = podem_options;
                open_x.x_sources_free = true;
                if (search_fault(context, model, data, fault, open_x, scratch[thread], spare) != PODEM_UNTESTABLE) causes[i] = AX;
            });
            run.podem_calls += batch.size();
            for (int count : secondary) run.secondary_faults += count;

            // cubes merged in batch order before the random fill
            std::vector<std::vector<uint8_t>> trial;
            std::vector<int> owners;
            for (size_t i = 0; i < batch.size(); i++) {
                FaultEntry& fault = faults[batch[i]];
                if (results[i] == PODEM_TEST) {
                    merge_cube(model, run.transition, cubes[i], trial);
                    owners.push_back(batch[i]);
                    merged_cubes++;
                } else if (results[i] == PODEM_ABORT) {
                    fault.cls = AB;
                    fault.detail = format("%d backtracks", backtracks);
                } else {
                    fault.cls = causes[i];
                    fault.detail = causes[i] == AA ? "needs axi_phase 1 at launch and capture"
                                   : causes[i] == AX ? "testable only with X sources known"
                                   : fault.clock     ? "complete search, no scan flop behind the site can toggle in capture"
                                                     : "complete search, no test";
                }
            }
            for (size_t p = 0; p < trial.size(); p++) {
                RandomSource fill{options.seed * 7919 + cursor * 131 + p};
                random_fill(model, run.transition, trial[p], fill);
            }
            std::vector<int> live;
            for (int index : targets)
                if (faults[index].cls == NONE) live.push_back(index);
            targets = live;
            if (trial.empty()) continue;
            std::vector<int> before = targets;
            auto counts = simulate_set(context, model, trial, 0, faults, targets, options.threads, 0);
            std::vector<int> renumber(trial.size(), -1);
            for (size_t lane = 0; lane < trial.size(); lane++)
                if (counts[lane]) {
                    renumber[lane] = run.patterns.inputs.size();
                    run.patterns.inputs.push_back(trial[lane]);
                }
            std::set<int> still(targets.begin(), targets.end());
            for (int index : before)
                if (!still.count(index)) faults[index].pattern = renumber[faults[index].pattern];
            for (int owner : owners)
                if (faults[owner].cls == NONE) {
                    faults[owner].cls = ND;
                    faults[owner].detail = "generated test not confirmed by simulation";
                }
        }
    };
    top_up(queue, options.backtracks);

    // aborted faults once more with a larger limit
    if (options.retry_backtracks > options.backtracks && !run.time_limited) {
        std::vector<int> aborted;
        for (int index : queue)
            if (faults[index].cls == AB) {
                faults[index].cls = NONE;
                aborted.push_back(index);
            }
        targets = aborted;
        note(format("%s: %zu aborted faults again at %d backtracks", name, aborted.size(), options.retry_backtracks));
        top_up(aborted, options.retry_backtracks);
        run.retried = aborted.size();
    }
    for (int index : targets)
        if (faults[index].cls == NONE) {
            faults[index].cls = ND;
            faults[index].detail = "not targeted within the time limit";
        }
    run.deterministic_patterns = run.patterns.inputs.size() - run.random_patterns;
    run.seconds_deterministic = seconds_since(started);
    note(format("%s: deterministic patterns %d from %d targets, %ld secondary faults in their cubes, %d cubes merged (%.1f s)",
                name, run.deterministic_patterns, run.podem_calls, run.secondary_faults, merged_cubes,
                run.seconds_deterministic));
}

// MEMORY PATTERNS
// The faults that the release 1.3 kinds leave undetected (AX first, then AB and ND) are searched
// on the memory model, where the macros are written and read across the capture pulses. A fault
// that the fault simulation of a kept pattern detects becomes DT; every other class stays as it is.
void generate_memory(const Context& context, std::vector<FaultEntry>& faults, Run& run) {
    const Model& model = *run.model;
    const Options& options = context.options;
    const char* name = run.transition ? "memory transition" : "memory stuck-at";
    int sites = context.sites.size();
    std::vector<int> queue;
    for (Class wanted : {AX, AB, ND})
        for (int i = 0; i < 2 * sites; i++) {
            const FaultEntry& fault = faults[run.base + i];
            if (fault.representative == run.base + i && fault.cls == wanted) queue.push_back(run.base + i);
        }
    std::vector<Class> before(faults.size(), NONE);
    for (int index : queue) before[index] = faults[index].cls;
    std::vector<int> targets = queue;
    note(format("%s: %zu collapsed faults to target", name, queue.size()));

    auto started = std::chrono::steady_clock::now();
    PodemStatic data;
    podem_prepare(model, data);
    std::vector<PodemScratch> scratch(options.threads);
    auto open = [&](int index) { return faults[index].cls != DT; };
    PodemOptions search_options;
    search_options.backtrack_limit = options.memory_backtracks;
    search_options.axi_last_two = run.transition;
    search_options.constant_x_closed = true;
    PodemOptions secondary = search_options;
    secondary.backtrack_limit = options.merge_backtracks;
    double reported = 0;
    size_t cursor = 0;
    while (cursor < queue.size()) {
        if (seconds_since(started) - reported >= 120) {
            reported = seconds_since(started);
            note(format("%s: %zu of %zu targets, %zu faults left (%.0f s)", name, cursor, queue.size(), targets.size(),
                        reported));
        }
        std::vector<int> batch;
        while (cursor < queue.size() && (int)batch.size() < options.batch) {
            int index = queue[cursor++];
            if (open(index)) batch.push_back(index);
        }
        if (batch.empty()) break;
        std::vector<PodemResult> results(batch.size());
        std::vector<std::vector<uint8_t>> cubes(batch.size());
        std::vector<int> added(batch.size(), 0);
        parallel_for(batch.size(), options.threads, [&](int i, int thread) {
            const FaultEntry& fault = faults[batch[i]];
            results[i] = search_fault(context, model, data, fault, search_options, scratch[thread], cubes[i]);
            if (results[i] == PODEM_ABORT && run.transition) {
                PodemOptions site_first = search_options;
                site_first.site_first = true;
                results[i] = search_fault(context, model, data, fault, site_first, scratch[thread], cubes[i]);
            }
            if (results[i] != PODEM_TEST || options.merge_tries <= 0) return;

            // dynamic compaction on the faults further down the queue
            podem_fix(model, data, scratch[thread], cubes[i]);
            std::vector<uint8_t> grown;
            for (int j = 0; j < options.merge_tries; j++) {
                size_t position = cursor + i + j * batch.size();
                if (position >= queue.size()) break;
                const FaultEntry& other = faults[queue[position]];
                if (!open(queue[position])) continue;
                if (search_fault(context, model, data, other, secondary, scratch[thread], grown) != PODEM_TEST) continue;
                podem_fix(model, data, scratch[thread], grown);
                cubes[i].swap(grown);
                added[i]++;
            }
            podem_reset(model, data, scratch[thread]);
        });
        run.podem_calls += batch.size();
        std::vector<std::vector<uint8_t>> trial;
        for (size_t i = 0; i < batch.size(); i++) {
            run.secondary_faults += added[i];
            if (results[i] == PODEM_TEST) {
                run.memory_tests++;
                merge_cube(model, run.transition, cubes[i], trial);
            } else if (results[i] == PODEM_UNTESTABLE) {
                run.memory_untestable++;
            } else {
                run.memory_aborted++;
            }
        }
        if (trial.empty()) continue;
        for (size_t p = 0; p < trial.size(); p++) {
            RandomSource fill{options.seed * 104729 + cursor * 131 + p + (run.transition ? 17 : 0)};
            random_fill(model, run.transition, trial[p], fill);
        }
        std::vector<int> live;
        for (int index : targets)
            if (open(index)) live.push_back(index);
        targets = live;
        std::vector<int> waiting = targets;
        auto counts = simulate_set(context, model, trial, 0, faults, targets, options.threads, 0);
        std::vector<int> renumber(trial.size(), -1);
        for (size_t lane = 0; lane < trial.size(); lane++)
            if (counts[lane]) {
                renumber[lane] = run.patterns.inputs.size();
                run.patterns.inputs.push_back(trial[lane]);
            }
        std::set<int> still(targets.begin(), targets.end());
        for (int index : waiting)
            if (!still.count(index)) faults[index].pattern = renumber[faults[index].pattern];
    }
    for (int index : queue)
        if (faults[index].cls == DT) run.gained.push_back({index, before[index]});
    run.deterministic_patterns = run.patterns.inputs.size();
    run.seconds_deterministic = seconds_since(started);
    note(format("%s: %zu patterns, %zu faults detected, searches: %d tests, %d untestable, %d aborted (%.1f s)", name,
                run.patterns.inputs.size(), run.gained.size(), run.memory_tests, run.memory_untestable,
                run.memory_aborted, run.seconds_deterministic));
}

// UR details begin with the kind of proof. The test generator's own words follow a search.
std::string proof_detail(const FaultEntry& fault) {
    if (fault.cls != UR || fault.detail.rfind("complete search", 0) != 0) return fault.detail;
    return "search: " + fault.detail;
}

// A launch-off-capture test detects the stuck-at fault of the same value at the site in its
// capture frame, with a state that the launch produced and the outputs unstrobed. A stuck-at
// fault proven redundant or blocked (UR, UB) therefore proves the transition fault undetectable,
// and one that needs the X sources known (AX) makes it AX too.
void stuck_at_bounds(std::vector<FaultEntry>& faults, const Run& run) {
    long count = 0;
    for (size_t i = run.base; i < faults.size(); i++) {
        FaultEntry& fault = faults[i];
        if (fault.representative != (int)i || fault.cls != NONE || fault.clock) continue;
        const FaultEntry& stuck = faults[faults[i - run.base].representative];
        if (stuck.cls != UR && stuck.cls != UB && stuck.cls != AX) continue;
        fault.cls = stuck.cls;
        fault.detail = format("%s%s %s at the site (%s)", stuck.cls == UR ? "stuck-at-bound: " : "stuck-at ",
                              model_names[fault.model & 1], class_names[stuck.cls], proof_detail(stuck).c_str());
        count++;
    }
    note(format("transition: %ld faults bounded by their stuck-at class", count));
}

// Reverse-order compaction: the patterns are simulated last to first against every detected fault
// with dropping, and a pattern is kept only when it is the last to detect some fault. The kept
// patterns are then simulated in order again to number each fault's first detecting pattern.
void compact(const Context& context, std::vector<FaultEntry>& faults, Run& run) {
    auto started = std::chrono::steady_clock::now();
    const Model& model = *run.model;
    const Options& options = context.options;
    int sites = context.sites.size();
    std::vector<int> detected;
    if (run.memory) {
        for (auto [index, cls] : run.gained) detected.push_back(index);
        std::sort(detected.begin(), detected.end());
    } else {
        for (int i = 0; i < 2 * sites; i++) {
            const FaultEntry& fault = faults[run.base + i];
            if (fault.representative == run.base + i && fault.cls == DT) detected.push_back(run.base + i);
        }
    }
    auto& patterns = run.patterns.inputs;
    size_t before = patterns.size();
    std::vector<uint8_t> keep(patterns.size(), 0);
    std::vector<FaultScratch> scratch(options.threads);
    std::vector<int> targets = detected;
    for (long end = patterns.size(); end > 0 && !targets.empty(); end -= 64) {
        long first = std::max(0l, end - 64);
        int count = end - first;
        uint64_t valid = count == 64 ? ~0ull : (1ull << count) - 1;
        std::vector<Word> good;
        good_simulate(model, pack(model, patterns, first, count), good);
        auto hits = detect_block(context, model, good, valid, faults, targets, scratch, options.threads);
        std::vector<int> remaining;
        for (size_t i = 0; i < targets.size(); i++) {
            if (!hits[i]) {
                remaining.push_back(targets[i]);
                continue;
            }
            int lane = 63 - __builtin_clzll(hits[i]);
            keep[first + lane] = 1;
        }
        targets.swap(remaining);
    }
    if (!targets.empty())
        throw AtpgError(format("compaction: %zu detected faults not detected again", targets.size()));
    std::vector<std::vector<uint8_t>> kept;
    int random_kept = 0;
    for (size_t p = 0; p < patterns.size(); p++)
        if (keep[p]) {
            kept.push_back(patterns[p]);
            if ((int)p < run.random_patterns) random_kept++;
        }
    patterns.swap(kept);
    run.random_patterns = random_kept;
    run.deterministic_patterns = patterns.size() - random_kept;
    targets = detected;
    for (int index : targets) faults[index].cls = NONE;
    simulate_set(context, model, patterns, 0, faults, targets, options.threads, 0);
    if (!targets.empty())
        throw AtpgError(format("compaction: %zu faults lost by the kept patterns", targets.size()));
    run.seconds_compaction = seconds_since(started);
    note(format("%s: compaction kept %zu of %zu patterns (%.1f s)",
                run.memory ? run.kind() : run.transition ? "transition" : "stuck-at", patterns.size(), before,
                run.seconds_compaction));
}

// OUTPUTS
struct Expected {
    std::vector<std::string> unload;  // per chain
    std::string outputs;
};

std::vector<int> chain_offsets(const Context& context) {
    std::vector<int> offsets;
    int offset = 0;
    for (auto& chain : context.scan.chains) {
        offsets.push_back(offset);
        offset += chain.flops.size();
    }
    return offsets;
}

char value_char(const Word& word, int lane, int flip = 0) {
    if ((word.one >> lane) & 1) return '0' + (1 ^ flip);
    if ((word.zero >> lane) & 1) return '0' + (0 ^ flip);
    return 'X';
}

// Good-machine responses of a pattern set, and its hold check on held storage.
std::vector<Expected> responses(const Context& context, const Run& run, std::map<std::string, int>* violations) {
    const Model& model = *run.model;
    auto offsets = chain_offsets(context);
    std::vector<Expected> result;
    const auto& patterns = run.patterns.inputs;
    for (size_t block = 0; block < patterns.size(); block += 64) {
        int count = std::min<size_t>(64, patterns.size() - block);
        std::vector<Word> good;
        good_simulate(model, pack(model, patterns, block, count), good);
        for (int lane = 0; lane < count; lane++) {
            Expected expected;
            for (size_t c = 0; c < context.scan.chains.size(); c++) {
                const Chain& chain = context.scan.chains[c];
                int length = chain.flops.size();
                std::string text(length, 'X');
                for (int k = 0; k < length; k++) {
                    int j = length - 1 - k, index = offsets[c] + j;
                    int flip = context.scan_shift_inverted[index] ^ chain.flop_inverted[j] ^ chain.out_inverted;
                    text[k] = value_char(good[model.captures[index]], lane, flip);
                }
                expected.unload.push_back(text);
            }
            if (!run.transition)
                for (int node : model.po_nodes) expected.outputs += value_char(good[node], lane);
            if (violations)
                for (size_t h = 0; h < model.hold_nodes.size(); h++) {
                    char value = value_char(good[model.hold_nodes[h]], lane);
                    if (value != '0' + model.hold_values[h] || model.hold_values[h] > 1)
                        (*violations)[context.design.cells[model.hold_cells[h]].name]++;
                }
            result.push_back(expected);
        }
    }
    return result;
}

std::string load_string(const Context& context, const Model& model, const std::vector<uint8_t>& values, int c,
                        const std::vector<int>& offsets) {
    const Chain& chain = context.scan.chains[c];
    int length = chain.flops.size();
    std::string text(length, '0');
    for (int k = 0; k < length; k++) {
        int j = length - 1 - k, index = offsets[c] + j;
        text[k] = '0' + (values[model.state_inputs[index]] ^ context.scan_shift_inverted[index] ^ chain.flop_inverted[j]);
    }
    return text;
}

void write_patterns(const Context& context, const std::vector<Run*>& runs, const std::string& path) {
    const Design& design = context.design;
    const Model& first = *runs[0]->model;
    std::ofstream out(path);
    if (!out) throw AtpgError(path + ": cannot write");
    out << "# generated by " << context.options.command_line << "\n";
    out << "level " << context.options.level << "\n";
    out << "chains " << context.scan.chains.size() << "\n";
    for (auto& chain : context.scan.chains)
        out << "chain " << chain.index << " length " << chain.flops.size() << " scan_in " << chain.scan_in << " scan_out "
            << chain.scan_out << "\n";
    out << "inputs " << first.pi_ports.size();
    for (int port : first.pi_ports) out << " " << design.ports[port].name;
    out << "\noutputs " << first.po_ports.size();
    for (int port : first.po_ports) out << " " << design.ports[port].name;
    out << "\nhold";
    for (auto& [name, value] : context.options.held)
        if (design.port_index.count(name)) out << " " << name << "=" << value;
    if (design.port_index.count("tck")) out << " tck=0";
    out << "\nmemory_pulses " << context.options.memory_pulses << "\n";
    for (Run* run : runs)
        if (run->model->pi_ports != first.pi_ports || run->model->po_ports != first.po_ports)
            throw AtpgError(std::string(run->kind()) + " patterns: inputs or outputs differ from the stuck-at model's");
    auto offsets = chain_offsets(context);
    int number = 0;
    for (Run* run : runs) {
        const Model& model = *run->model;
        auto expected = responses(context, *run, &run->hold_violations);
        for (size_t p = 0; p < run->patterns.inputs.size(); p++, number++) {
            const auto& values = run->patterns.inputs[p];
            out << "pattern " << number << " " << run->kind() << "\ninputs ";
            for (int input : model.pi_inputs) out << (char)('0' + values[input]);
            out << "\naxi_phase ";
            if (model.axi_inputs.empty()) out << "-";
            for (int input : model.axi_inputs) out << (char)('0' + values[input]);
            out << "\n";
            for (size_t c = 0; c < context.scan.chains.size(); c++)
                out << "load " << c << " " << load_string(context, model, values, c, offsets) << "\n";
            if (!run->transition) out << "outputs " << expected[p].outputs << "\n";
            for (size_t c = 0; c < context.scan.chains.size(); c++) out << "unload " << c << " " << expected[p].unload[c] << "\n";
            out << "end\n";
        }
    }
}

// Transition patterns follow the stuck-at ones in the pattern file.
std::string fault_detail(const FaultEntry& fault, int transition_offset) {
    if (fault.cls == DT && fault.memory) return std::to_string(fault.pattern);
    if (fault.cls == DT) return std::to_string(fault.pattern + (fault.model >= 2 ? transition_offset : 0));
    return proof_detail(fault);
}

struct Tally {
    long count[NONE + 1] = {};
    long total = 0;
    void add(Class cls) {
        count[cls]++;
        total++;
    }
    long detected(bool transition) const { return count[DT] + (transition ? 0 : count[DC]); }
    double test_coverage(bool transition) const {
        long denominator = total - count[UT] - count[UB] - count[UR] - (transition ? count[SO] : 0);
        return denominator ? 100.0 * detected(transition) / denominator : 0;
    }
    double fault_coverage(bool transition) const { return total ? 100.0 * detected(transition) / total : 0; }
};

void write_reports(const Context& context, const std::vector<FaultEntry>& faults, const std::vector<Run*>& runs,
                   const Structure& structure, double seconds, const std::vector<Run*>& memory_runs = {}) {
    const Options& options = context.options;
    std::string faults_path = options.out + "/faults.tsv";
    std::ofstream out(faults_path);
    if (!out) throw AtpgError(faults_path + ": cannot write");
    out << "ID\tMODEL\tSITE\tCLASS\tDETAIL\tUNIT\n";
    for (size_t i = 0; i < faults.size(); i++) {
        const FaultEntry& fault = faults[i];
        const FaultEntry& head = faults[fault.representative];
        std::string detail = fault_detail(fault.cls == head.cls && fault.cls != DC && fault.cls != SO ? head : fault,
                                          runs[0]->patterns.inputs.size());
        if (fault.representative != (int)i) detail += ";" + std::to_string(fault.representative);
        out << i << "\t" << model_names[fault.model] << "\t" << context.sites[fault.site].name << "\t"
            << class_names[fault.cls] << "\t" << detail << "\t" << context.sites[fault.site].unit << "\n";
    }
    out.close();

    Tally tally[2][2];  // model (stuck, transition), collapsed
    Tally clock, clock_collapsed;
    std::map<std::string, Tally[2]> units;
    for (size_t i = 0; i < faults.size(); i++) {
        const FaultEntry& fault = faults[i];
        int transition = fault.model >= 2;
        if (fault.clock) {
            clock.add(fault.cls);
            if (fault.representative == (int)i) clock_collapsed.add(fault.cls);
        }
        tally[transition][0].add(fault.cls);
        if (fault.representative == (int)i) tally[transition][1].add(fault.cls);
        units[context.sites[fault.site].unit][transition].add(fault.cls);
    }
    size_t memory_patterns[2] = {0, 0};
    for (size_t k = 0; k < memory_runs.size() && k < 2; k++) memory_patterns[k] = memory_runs[k]->patterns.inputs.size();
    int stuck_patterns = runs[0]->patterns.inputs.size() + memory_patterns[0],
        transition_patterns = runs[1]->patterns.inputs.size() + memory_patterns[1];
    std::string path = options.out + "/coverage.rpt";
    std::ofstream report(path);
    if (!report) throw AtpgError(path + ": cannot write");
    report << "# generated by " << options.command_line << "\n";
    report << format("atpg %s: %zu cells, %zu scan flops in %zu chains, %d threads, seed %llu, run time %.0f s\n",
                     options.level.c_str(), context.design.cells.size(), runs[0]->model->scan_cells.size(),
                     context.scan.chains.size(), options.threads, (unsigned long long)options.seed, seconds);
    for (int transition = 0; transition < 2; transition++) {
        const Tally& all = tally[transition][0];
        const Tally& collapsed = tally[transition][1];
        const Run& run = *runs[transition];
        report << format("%s: %ld faults (%ld collapsed), detected %ld (%ld collapsed), test coverage %.2f%% (%.2f%% "
                         "collapsed), fault coverage %.2f%% (%.2f%% collapsed), patterns %zu (%d random, %d deterministic, "
                         "%zu memory)\n",
                         transition ? "transition" : "stuck-at", all.total, collapsed.total, all.detected(transition),
                         collapsed.detected(transition), all.test_coverage(transition), collapsed.test_coverage(transition),
                         all.fault_coverage(transition), collapsed.fault_coverage(transition),
                         run.patterns.inputs.size() + memory_patterns[transition], run.random_patterns,
                         run.deterministic_patterns, memory_patterns[transition]);
    }
    report << format("transition faults on scan-only pins (SO): %ld (%ld collapsed), excluded from transition test "
                     "coverage, kept in its fault coverage\n",
                     tally[1][0].count[SO], tally[1][1].count[SO]);
    report << format("faults untestable under the protocol's restrictions on each pattern (AP): stuck-at %ld (%ld "
                     "collapsed), transition %ld (%ld collapsed), counted against test coverage\n",
                     tally[0][0].count[AP], tally[0][1].count[AP], tally[1][0].count[AP], tally[1][1].count[AP]);
    std::string missed;
    for (int cls = UT; cls < NONE; cls++)
        if (clock.count[cls]) missed += format("%s%s %ld", missed.empty() ? "" : ", ", class_names[cls], clock.count[cls]);
    report << format("clock-network transition faults: %ld (%ld collapsed), detected %ld, not detected %ld (%s), kept in "
                     "both transition coverages\n",
                     clock.total, clock_collapsed.total, clock.count[DT], clock.total - clock.count[DT],
                     missed.empty() ? "none" : missed.c_str());
    long violations = 0;
    for (Run* run : runs) violations += run->hold_violations.size();
    report << format("held storage whose capture input leaves its setup value: %ld in the patterns, %zu of %d not proven "
                     "for every pattern\n",
                     violations, runs[1]->unproven_holds.size(), runs[1]->holds);
    report << format("atpg %s: stuck-at test coverage %.2f%% fault coverage %.2f%% patterns %d, transition test coverage "
                     "%.2f%% fault coverage %.2f%% patterns %d\n",
                     options.level.c_str(), tally[0][0].test_coverage(false), tally[0][0].fault_coverage(false),
                     stuck_patterns, tally[1][0].test_coverage(true), tally[1][0].fault_coverage(true), transition_patterns);

    report << "\nCLASSES\n";
    report << format("%-6s %12s %12s %12s %12s\n", "class", "stuck-at", "collapsed", "transition", "collapsed");
    for (int cls = DT; cls < NONE; cls++)
        report << format("%-6s %12ld %12ld %12ld %12ld\n", class_names[cls], tally[0][0].count[cls], tally[0][1].count[cls],
                         tally[1][0].count[cls], tally[1][1].count[cls]);
    report << format("%-6s %12ld %12ld %12ld %12ld\n", "total", tally[0][0].total, tally[0][1].total, tally[1][0].total,
                     tally[1][1].total);

    report << "\nUNITS (uncollapsed)\n";
    report << format("%-28s %10s %9s %9s %10s %9s %9s\n", "unit", "stuck-at", "TC %", "FC %", "transition", "TC %", "FC %");
    for (auto& [unit, pair] : units)
        report << format("%-28s %10ld %9.2f %9.2f %10ld %9.2f %9.2f\n", unit.c_str(), pair[0].total,
                         pair[0].test_coverage(false), pair[0].fault_coverage(false), pair[1].total,
                         pair[1].test_coverage(true), pair[1].fault_coverage(true));

    report << "\nUNITS BY CLASS (uncollapsed, stuck-at / transition)\n";
    report << format("%-28s", "unit");
    for (int cls = DT; cls < NONE; cls++) report << format(" %13s", class_names[cls]);
    report << "\n";
    for (auto& [unit, pair] : units) {
        report << format("%-28s", unit.c_str());
        for (int cls = DT; cls < NONE; cls++) report << format(" %6ld/%-6ld", pair[0].count[cls], pair[1].count[cls]);
        report << "\n";
    }

    // redundancy by unit and kind of proof, and the cells that carry the shared-net proofs
    const char* proofs[] = {"shared-net", "stuck-at-bound", "search"};
    std::map<std::string, std::array<long, 6>> proof_units;
    std::map<std::string, std::array<long, 2>> shared_cells;
    for (size_t i = 0; i < faults.size(); i++) {
        const FaultEntry& fault = faults[i];
        if (fault.cls != UR) continue;
        const FaultEntry& head = faults[fault.representative];
        std::string detail = proof_detail(head.cls == UR ? head : fault);
        int kind = -1;
        for (int k = 0; k < 3; k++)
            if (detail.rfind(std::string(proofs[k]) + ":", 0) == 0) kind = k;
        if (kind < 0) throw AtpgError("UR fault without a kind of proof at " + context.sites[fault.site].name + ": " + detail);
        int transition = fault.model >= 2;
        proof_units[context.sites[fault.site].unit][2 * kind + transition]++;
        if (kind == 0) {
            std::string cell = context.design.cells[context.sites[fault.site].cell].lib->name;
            shared_cells[cell.substr(0, cell.find("_ASAP7"))][transition]++;
        }
    }
    report << "\nUR BY PROOF (uncollapsed, stuck-at / transition)\n";
    report << format("%-28s", "unit");
    for (const char* proof : proofs) report << format(" %15s", proof);
    report << "\n";
    std::array<long, 6> proof_total{};
    for (auto& [unit, counts] : proof_units) {
        report << format("%-28s", unit.c_str());
        for (int k = 0; k < 3; k++) {
            report << format(" %7ld/%-7ld", counts[2 * k], counts[2 * k + 1]);
            proof_total[2 * k] += counts[2 * k];
            proof_total[2 * k + 1] += counts[2 * k + 1];
        }
        report << "\n";
    }
    report << format("%-28s", "total");
    for (int k = 0; k < 3; k++) report << format(" %7ld/%-7ld", proof_total[2 * k], proof_total[2 * k + 1]);
    report << "\n";
    report << "\nUR SHARED-NET BY CELL (uncollapsed, stuck-at / transition)\n";
    for (auto& [cell, counts] : shared_cells) report << format("%-28s %7ld/%-7ld\n", cell.c_str(), counts[0], counts[1]);

    report << "\nRUN\n";
    for (Run* run : runs)
        report << format("%s: random %.1f s, deterministic %.1f s, compaction %.1f s, %d deterministic targets, "
                         "abort limit %d backtracks, %zu aborted faults again at %d, %ld secondary faults merged, %s, "
                         "model of %d nodes\n",
                         run->transition ? "transition" : "stuck-at", run->seconds_random, run->seconds_deterministic,
                         run->seconds_compaction, run->podem_calls, options.backtracks, run->retried,
                         options.retry_backtracks, run->secondary_faults,
                         run->time_limited ? "stopped at the time limit" : "every remaining fault targeted", run->model->size);
    report << "\nHELD STORAGE CHECK\n";
    if (!violations) report << "every held flop in the clk domain keeps its setup value in capture\n";
    for (Run* run : runs)
        for (auto& name : run->unproven_holds)
            report << format("%s: %s is not proven to keep its setup value for every pattern\n",
                             run->transition ? "transition" : "stuck-at", name.c_str());
    for (Run* run : runs)
        for (auto& [name, count] : run->hold_violations)
            report << format("%s: %s leaves its setup value in %d patterns\n", run->transition ? "transition" : "stuck-at",
                             name.c_str(), count);
}

// MEMORY REPORT
// Appended to coverage.rpt. Coverage before memory patterns counts each fault that they detect in
// the class it had after the release 1.3 kinds.
void write_memory_report(const Context& context, const std::vector<FaultEntry>& faults, const std::vector<Run*>& runs) {
    const Design& design = context.design;
    std::vector<Class> previous(faults.size());
    for (size_t i = 0; i < faults.size(); i++) previous[i] = faults[i].cls;
    std::map<int, Class> gained;
    for (Run* run : runs)
        for (auto [index, cls] : run->gained) gained[index] = cls;
    for (size_t i = 0; i < faults.size(); i++) {
        auto found = gained.find(faults[i].representative);
        if (found != gained.end() && faults[i].cls == DT && faults[faults[i].representative].memory) previous[i] = found->second;
    }
    auto coverage = [&](const std::vector<Class>& classes, bool transition, auto wanted) {
        Tally tally;
        for (size_t i = 0; i < faults.size(); i++)
            if ((faults[i].model >= 2) == transition && wanted(i)) tally.add(classes[i]);
        return tally;
    };
    auto every = [](size_t) { return true; };
    std::vector<Class> now(faults.size());
    for (size_t i = 0; i < faults.size(); i++) now[i] = faults[i].cls;

    // macro read data to the first storage
    std::vector<uint8_t> read_path(context.sites.size(), 0);
    std::vector<uint8_t> seen(design.net_names.size(), 0);
    std::vector<int> nets;
    auto site_of = [&](PinRef pin) {
        return pin.cell < 0 ? (int)context.sites.size() - (int)design.ports.size() + pin.pin
                            : context.site_index.at(design.cells[pin.cell].name + "/" + design.cells[pin.cell].lib->pins[pin.pin].name);
    };
    for (size_t c = 0; c < design.cells.size(); c++)
        if (design.cells[c].lib->kind == CELL_MACRO)
            for (int output : design.cells[c].lib->outputs) {
                read_path[site_of({(int)c, output})] = 1;
                int net = design.cells[c].nets[output];
                if (net >= 0 && !seen[net]) {
                    seen[net] = 1;
                    nets.push_back(net);
                }
            }
    while (!nets.empty()) {
        int net = nets.back();
        nets.pop_back();
        for (auto load : design.loads[net]) {
            read_path[site_of(load)] = 1;
            if (load.cell < 0 || design.cells[load.cell].lib->kind != CELL_COMB) continue;
            for (int output : design.cells[load.cell].lib->outputs) {
                read_path[site_of({load.cell, output})] = 1;
                int next = design.cells[load.cell].nets[output];
                if (next >= 0 && !seen[next]) {
                    seen[next] = 1;
                    nets.push_back(next);
                }
            }
        }
    }
    auto on_read_path = [&](size_t i) { return read_path[faults[i].site] != 0; };

    // Macro control pins and the logic that selects them (the SRAM input multiplexer is flattened
    // into the top without a name of its own, so it is found as the combinational cone of the pins).
    std::vector<uint8_t> pins(context.sites.size(), 0), control(context.sites.size(), 0), select(context.sites.size(), 0);
    std::vector<uint8_t> cone_net(design.net_names.size(), 0);
    std::vector<int> cone;
    for (size_t s = 0; s < context.sites.size(); s++) {
        const Site& site = context.sites[s];
        if (site.cell < 0) continue;
        const Cell& cell = design.cells[site.cell];
        std::string pin = cell.lib->pins[site.pin].name;
        if (cell.lib->kind != CELL_MACRO || (pin != "ce_in" && pin != "we_in" && pin.rfind("addr_in[", 0) != 0)) continue;
        pins[s] = 1;
        if (site.net >= 0 && !cone_net[site.net]) {
            cone_net[site.net] = 1;
            cone.push_back(site.net);
        }
    }
    while (!cone.empty()) {
        int net = cone.back();
        cone.pop_back();
        PinRef driver = design.driver[net];
        if (driver.cell < 0 || design.cells[driver.cell].lib->kind != CELL_COMB) continue;
        const Cell& cell = design.cells[driver.cell];
        for (size_t pin = 0; pin < cell.nets.size(); pin++) control[site_of({driver.cell, (int)pin})] = 1;
        for (int input : cell.lib->inputs) {
            int next = cell.nets[input];
            if (next >= 0 && !cone_net[next]) {
                cone_net[next] = 1;
                cone.push_back(next);
            }
        }
    }
    for (size_t c = 0; c < design.cells.size(); c++) {
        const Cell& cell = design.cells[c];
        if (unit_of(cell.name) != "u_reader" || cell.lib->kind != CELL_FLOP) continue;
        if (cell.name.find("select") == std::string::npos && cell.name.find("_set") == std::string::npos) continue;
        for (size_t pin = 0; pin < cell.nets.size(); pin++) select[site_of({(int)c, (int)pin})] = 1;
        for (int output : cell.lib->outputs) {
            int net = cell.nets[output];
            if (net < 0) continue;
            for (auto load : design.loads[net]) {
                select[site_of(load)] = 1;
                if (load.cell >= 0 && design.cells[load.cell].lib->kind == CELL_COMB)
                    for (int out : design.cells[load.cell].lib->outputs) select[site_of({load.cell, out})] = 1;
            }
        }
    }
    auto missed = [&](const std::vector<uint8_t>& group) {
        std::map<Class, long> count;
        long total = 0;
        for (size_t i = 0; i < faults.size(); i++)
            if (faults[i].model < 2 && group[faults[i].site]) {
                total++;
                if (faults[i].cls != DT && faults[i].cls != DC) count[faults[i].cls]++;
            }
        std::string text;
        long left = 0;
        for (auto [cls, number] : count) {
            text += format("%s%s %ld", text.empty() ? "" : ", ", class_names[cls], number);
            left += number;
        }
        return format("%ld of %ld undetected (%s)", left, total, text.empty() ? "none" : text.c_str());
    };

    std::string path = context.options.out + "/coverage.rpt";
    std::ofstream report(path, std::ios::app);
    if (!report) throw AtpgError(path + ": cannot append the memory section");
    report << "\nMEMORY PATTERNS\n";
    report << format("memory capture: %d pulses, macros modelled as the bench's fakeram models\n", context.options.memory_pulses);
    for (Run* run : runs) {
        long detected = 0;
        std::map<Class, long> from;
        for (size_t i = 0; i < faults.size(); i++)
            if (faults[i].cls == DT && faults[faults[i].representative].memory && (faults[i].model >= 2) == run->transition) {
                detected++;
                from[previous[i]]++;
            }
        std::string text;
        for (auto [cls, number] : from) text += format(", %ld from %s", number, class_names[cls]);
        report << format("%s patterns: %zu, faults detected only by them %ld%s; %d targets, %d tests, %d proven "
                         "untestable on the memory model, %d aborted at %d backtracks, %.1f s search, %.1f s compaction\n",
                         run->kind(), run->patterns.inputs.size(), detected, text.c_str(), run->podem_calls,
                         run->memory_tests, run->memory_untestable, run->memory_aborted, context.options.memory_backtracks,
                         run->seconds_deterministic, run->seconds_compaction);
    }
    for (int transition = 0; transition < 2; transition++) {
        Tally first = coverage(previous, transition, every), last = coverage(now, transition, every);
        report << format("%s test coverage without memory patterns %.2f%%, with them %.2f%%\n",
                         transition ? "transition" : "stuck-at", first.test_coverage(transition), last.test_coverage(transition));
    }
    auto reader = [&](size_t i) { return context.sites[faults[i].site].unit == "u_reader"; };
    report << format("u_reader stuck-at test coverage without memory patterns %.2f%%, with them %.2f%% (%ld faults)\n",
                     coverage(previous, false, reader).test_coverage(false), coverage(now, false, reader).test_coverage(false),
                     coverage(now, false, reader).total);
    Tally path_before = coverage(previous, true, on_read_path), path_after = coverage(now, true, on_read_path);
    report << format("macro read data to the first storage (transition faults on every pin from the macros' rd_out through "
                     "combinational cells to the first flop, latch or port): %ld faults, detected %ld, test coverage %.2f%% "
                     "(%.2f%% without memory patterns)\n",
                     path_after.total, path_after.count[DT], path_after.test_coverage(true), path_before.test_coverage(true));
    report << "macro ce_in, we_in and addr_in pins, stuck-at: " << missed(pins) << "\n";
    report << "combinational logic driving those pins (SRAM input selection and address paths), stuck-at: "
           << missed(control) << "\n";
    report << "u_reader set-select flops and the cells they drive, stuck-at: " << missed(select) << "\n";
    long violations = 0;
    for (Run* run : runs) violations += run->hold_violations.size();
    report << format("held storage leaving its setup value in memory patterns: %ld\n", violations);
    for (Run* run : runs)
        for (auto& [name, count] : run->hold_violations)
            report << format("%s: %s leaves its setup value in %d patterns\n", run->kind(), name.c_str(), count);
}

int write_setup(Context& context);
int predict(Context& context, bool sample);

// Quick check of the inputs: Liberty, netlists, every chain traced against its definition, and the
// setup constants.
int check(Context& context) {
    if (context.options.setup.empty()) throw AtpgError("check needs --setup");
    read_setup(context);
    size_t flops = 0;
    for (auto& chain : context.scan.chains) flops += chain.flops.size();
    printf("atpg check %s: PASS, %zu cells, %zu chains, %zu scan flops traced, setup constants read\n",
           context.options.level.c_str(), context.design.cells.size(), context.scan.chains.size(), flops);
    return 0;
}


// TEST SETUP SIMULATION
// Zero-delay three-valued simulation of the test setup on the netlist, to write a provisional
// test_setup.tsv. Flops sample at the rising edge of their clock pin, latches and clock gate
// latches follow their data while enabled.
struct SetupSimulator {
    const Context& context;
    const Design& design;
    std::vector<uint8_t> net, state;
    std::vector<int> order;
    std::map<const LibCell*, std::vector<Program>> outputs;  // per output pin, over inputs then state
    std::map<const LibCell*, Program> next, enable, data, clear, preset;
    std::vector<int> clock_pin;
    std::vector<uint8_t> clock_inverted;

    explicit SetupSimulator(const Context& owner) : context(owner), design(owner.design) {
        net.assign(design.net_names.size(), VALUE_X);
        state.assign(design.cells.size(), VALUE_X);
        clock_pin.assign(design.cells.size(), -1);
        clock_inverted.assign(design.cells.size(), 0);
        for (int value = 0; value < 2; value++)
            if (design.constant_net[value] >= 0) net[design.constant_net[value]] = value;
        // cells in dependency order; flop outputs depend only on their asynchronous inputs
        std::vector<int> pending(design.cells.size(), 0);
        std::vector<std::vector<int>> users(design.cells.size());
        for (size_t c = 0; c < design.cells.size(); c++) {
            const LibCell& lib = *design.cells[c].lib;
            compile(lib);
            for (int pin : lib.inputs) {
                int source = design.cells[c].nets[pin];
                if (source < 0 || design.driver[source].cell < 0) continue;
                if (lib.kind == CELL_FLOP && lib.clear.find(lib.pins[pin].name) == std::string::npos &&
                    lib.preset.find(lib.pins[pin].name) == std::string::npos)
                    continue;
                if (lib.kind == CELL_MACRO) continue;
                users[design.driver[source].cell].push_back(c);
                pending[c]++;
            }
            if (lib.kind != CELL_COMB && lib.kind != CELL_MACRO) {
                std::string expression = lib.kind == CELL_FLOP ? lib.clocked_on : lib.kind == CELL_LATCH ? lib.enable : lib.gate_clock;
                std::string name;
                for (char ch : expression) {
                    if (ch == '!') clock_inverted[c] ^= 1;
                    else if (isalnum((unsigned char)ch) || ch == '_') name += ch;
                }
                clock_pin[c] = lib.pin(name);
            }
        }
        for (size_t c = 0; c < design.cells.size(); c++)
            if (!pending[c]) order.push_back(c);
        for (size_t i = 0; i < order.size(); i++)
            for (int user : users[order[i]])
                if (--pending[user] == 0) order.push_back(user);
        if (order.size() != design.cells.size()) throw AtpgError("setup simulation: combinational loop");
    }

    void compile(const LibCell& lib) {
        if (outputs.count(&lib)) return;
        std::map<std::string, int> names;
        for (size_t k = 0; k < lib.inputs.size(); k++) names[lib.pins[lib.inputs[k]].name] = k;
        auto with_state = names;
        int state_index = lib.inputs.size();
        if (!lib.state.empty()) with_state[lib.state] = state_index;
        if (!lib.state_complement.empty()) with_state[lib.state_complement] = state_index + 1;
        std::vector<Program> list;
        for (int output : lib.outputs)
            list.push_back(lib.kind == CELL_MACRO ? Program{} : compile_expression(lib.pins[output].function, with_state));
        outputs[&lib] = list;
        if (lib.kind == CELL_FLOP) {
            next[&lib] = compile_expression(lib.next_state, names);
            clear[&lib] = compile_expression(lib.clear.empty() ? "0" : lib.clear, names);
            preset[&lib] = compile_expression(lib.preset.empty() ? "0" : lib.preset, names);
        }
        if (lib.kind == CELL_LATCH) {
            enable[&lib] = compile_expression(lib.enable, names);
            data[&lib] = compile_expression(lib.data_in, names);
        }
        if (lib.kind == CELL_GATE) data[&lib] = compile_expression(lib.gate_open, names);
    }

    static Word word(uint8_t value) { return value == 1 ? Word{1, 0} : value == 0 ? Word{0, 1} : Word{0, 0}; }
    static uint8_t scalar(Word value) { return (value.one & 1) ? 1 : (value.zero & 1) ? 0 : VALUE_X; }
    static uint8_t merge(uint8_t a, uint8_t b) { return a == b ? a : VALUE_X; }

    std::vector<Word> inputs_of(int c) {
        const Cell& cell = design.cells[c];
        std::vector<Word> values;
        for (int pin : cell.lib->inputs) values.push_back(word(cell.nets[pin] >= 0 ? net[cell.nets[pin]] : VALUE_X));
        values.push_back(Word{});
        values.push_back(Word{});
        return values;
    }

    // effective stored value of a cell now, before its outputs are set
    uint8_t current(int c, std::vector<Word>& values) {
        const LibCell& lib = *design.cells[c].lib;
        uint8_t value = state[c];
        if (lib.kind == CELL_FLOP) {
            uint8_t cleared = scalar(run_program(clear[&lib], values.data()));
            uint8_t preset_value = scalar(run_program(preset[&lib], values.data()));
            if (cleared == 1) value = 0;
            else if (preset_value == 1 && cleared == 0) value = 1;
            else if (cleared == VALUE_X && value != 0) value = VALUE_X;
            else if (preset_value == VALUE_X && value != 1) value = VALUE_X;
        } else if (lib.kind == CELL_LATCH) {
            uint8_t open = scalar(run_program(enable[&lib], values.data()));
            uint8_t input = scalar(run_program(data[&lib], values.data()));
            value = open == 1 ? input : open == 0 ? value : merge(value, input);
        } else if (lib.kind == CELL_GATE) {
            uint8_t clock = values[std::find(lib.inputs.begin(), lib.inputs.end(), clock_pin[c]) - lib.inputs.begin()].one & 1
                                ? 1 : (values[std::find(lib.inputs.begin(), lib.inputs.end(), clock_pin[c]) - lib.inputs.begin()].zero & 1) ? 0 : VALUE_X;
            uint8_t input = scalar(run_program(data[&lib], values.data()));
            value = clock == 0 ? input : clock == 1 ? value : merge(value, input);
        }
        return value;
    }

    void evaluate() {
        for (int c : order) {
            const Cell& cell = design.cells[c];
            const LibCell& lib = *cell.lib;
            auto values = inputs_of(c);
            uint8_t stored = VALUE_X;
            if (lib.kind != CELL_COMB && lib.kind != CELL_MACRO) {
                stored = current(c, values);
                state[c] = stored;
            }
            values[lib.inputs.size()] = word(stored);
            values[lib.inputs.size() + 1] = word(stored == VALUE_X ? VALUE_X : 1 - stored);
            const auto& programs = outputs[&lib];
            for (size_t o = 0; o < lib.outputs.size(); o++) {
                int target = cell.nets[lib.outputs[o]];
                if (target < 0) continue;
                net[target] = lib.kind == CELL_MACRO ? VALUE_X : scalar(run_program(programs[o], values.data()));
            }
        }
    }

    uint8_t clock_value(int c) {
        int pin = clock_pin[c];
        int source = design.cells[c].nets[pin];
        uint8_t value = source >= 0 ? net[source] : VALUE_X;
        return value == VALUE_X ? value : value ^ clock_inverted[c];
    }

    void set(const std::string& port, int value) {
        auto found = design.port_index.find(port);
        if (found == design.port_index.end()) return;
        std::vector<uint8_t> before_clock(design.cells.size(), VALUE_X);
        std::vector<std::vector<Word>> before_inputs(design.cells.size());
        for (size_t c = 0; c < design.cells.size(); c++)
            if (design.cells[c].lib->kind == CELL_FLOP) {
                before_clock[c] = clock_value(c);
                before_inputs[c] = inputs_of(c);
            }
        net[design.ports[found->second].net] = value;
        evaluate();
        for (int round = 0; round < 10; round++) {
            bool changed = false;
            for (size_t c = 0; c < design.cells.size(); c++) {
                const LibCell& lib = *design.cells[c].lib;
                if (lib.kind != CELL_FLOP) continue;
                uint8_t after = clock_value(c);
                if (before_clock[c] == 1 || after == 0 || (before_clock[c] == 0 && after == 0)) continue;
                if (before_clock[c] == after) continue;
                uint8_t sampled = scalar(run_program(next[&lib], before_inputs[c].data()));
                uint8_t updated = (before_clock[c] == 0 && after == 1) ? sampled : merge(state[c], sampled);
                if (updated != state[c]) {
                    state[c] = updated;
                    changed = true;
                }
                before_clock[c] = after;
            }
            if (!changed) break;
            evaluate();
        }
    }
};

int write_setup(Context& context) {
    const Design& design = context.design;
    SetupSimulator simulator(context);
    for (auto& port : design.ports)
        if (port.input) simulator.net[port.net] = 0;
    auto clock_cycles = [&](int count) {
        for (int i = 0; i < count; i++) {
            simulator.set("clk", 1);
            simulator.set("clk", 0);
        }
    };
    auto tck_cycle = [&](int tms, int tdi) {
        simulator.set("tms", tms);
        simulator.set("tdi", tdi);
        simulator.set("tck", 1);
        simulator.set("tck", 0);
    };
    simulator.set("scan_en", 0);
    simulator.set("axi_phase", 1);
    simulator.set("tms", 1);
    simulator.set("rst_n", 0);
    simulator.set("trst_n", 0);
    simulator.evaluate();
    clock_cycles(4);
    simulator.set("rst_n", 1);
    clock_cycles(10);
    simulator.set("trst_n", 1);
    clock_cycles(2);
    if (design.port_index.count("tck")) {
        for (int i = 0; i < 5; i++) tck_cycle(1, 0);
        tck_cycle(0, 0);                                       // Run-Test/Idle
        for (int tms : {1, 1, 0, 0}) tck_cycle(tms, 0);        // to Shift-IR
        int code = 0x8, width = 4;                             // SCAN_MODE, LSB first
        for (int bit = 0; bit < width; bit++) tck_cycle(bit == width - 1, (code >> bit) & 1);
        tck_cycle(1, 0);                                       // Update-IR
        tck_cycle(0, 0);
        for (int tms : {1, 0, 0}) tck_cycle(tms, 0);           // to Shift-DR
        tck_cycle(1, 1);                                       // the scan mode bit
        tck_cycle(1, 0);                                       // Update-DR
        tck_cycle(0, 0);
    }
    clock_cycles(3);

    std::string path = context.options.setup.empty() ? context.options.out + "/test_setup.tsv" : context.options.setup;
    std::ofstream out(path);
    if (!out) throw AtpgError(path + ": cannot write");
    out << "# generated by " << context.options.command_line << " (provisional, zero-delay simulation of the test setup)\n";
    int count = 0, unknown = 0;
    for (size_t c = 0; c < design.cells.size(); c++) {
        if (!held_storage(context, c)) continue;
        uint8_t value = simulator.state[c];
        out << design.cells[c].name << "\t";
        if (value == VALUE_X) {
            out << "x\n";
            unknown++;
        } else {
            out << stored_for_state(*design.cells[c].lib, value) << "\n";
        }
        count++;
    }
    note(format("setup: %d held storage elements, %d unknown, written to %s", count, unknown, path.c_str()));
    return 0;
}

int predict(Context& context, bool sample);

int run(Context& context) {
    const Options& options = context.options;
    read_setup(context);
    Model stuck_model, transition_model;
    build_model(stuck_model, context.design, context.clocks, context.scan, model_options(context, 1));
    build_model(transition_model, context.design, context.clocks, context.scan, model_options(context, 2));
    note(format("models: stuck-at %d nodes, launch-off-capture %d nodes", stuck_model.size, transition_model.size));

    int sites = context.sites.size();
    std::vector<FaultEntry> faults(4 * sites);
    for (int s = 0; s < sites; s++)
        for (int model = 0; model < 4; model++) {
            FaultEntry& fault = faults[(model >= 2 ? 2 * sites : 0) + 2 * s + (model & 1)];
            fault.site = s;
            fault.model = model;
            fault.clock = model >= 2 && context.clock_site[s];
        }
    Structure structure_info = structure(context);
    for (int i = 0; i < 2 * sites; i++)
        if (structure_info.dc_chain[i] >= 0) {
            faults[i].cls = DC;
            faults[i].detail = std::to_string(structure_info.dc_chain[i]) + " " + structure_info.dc_reason[i];
        }
    for (int s = 0; s < sites; s++)
        if (structure_info.scan_only[s])
            for (int t = 0; t < 2; t++) {
                faults[2 * sites + 2 * s + t].cls = SO;
                faults[2 * sites + 2 * s + t].detail = "scan-only pin";
            }
    collapse(context, faults, 0, false);
    collapse(context, faults, 2 * sites, true);

    Run stuck_run, transition_run;
    stuck_run.model = &stuck_model;
    transition_run.model = &transition_model;
    transition_run.transition = true;
    transition_run.base = 2 * sites;
    // The constants rest on the held storage keeping its setup value, which every pattern must
    // give, not only the ones generated.
    for (Run* run : {&stuck_run, &transition_run}) {
        const Model& model = *run->model;
        auto constants = constant_values(model);
        std::set<int> cells;
        for (size_t h = 0; h < model.hold_nodes.size(); h++) {
            cells.insert(model.hold_cells[h]);
            if (model.hold_values[h] > 1 || constants[model.hold_nodes[h]] != model.hold_values[h])
                run->unproven_holds.insert(context.design.cells[model.hold_cells[h]].name);
        }
        run->holds = cells.size();
    }

    std::vector<uint8_t> skip_podem(faults.size(), 0);
    for (Run* run : {&stuck_run, &transition_run}) {
        classify_structure(context, structure_info, faults, *run, skip_podem);
        if (run->transition) stuck_at_bounds(faults, *run);
        generate(context, faults, *run, skip_podem);
        compact(context, faults, *run);
    }

    // memory patterns after the release 1.3 kinds, numbered in file order
    Model memory_model, memory_transition_model;
    build_model(memory_model, context.design, context.clocks, context.scan, memory_model_options(context, false));
    build_model(memory_transition_model, context.design, context.clocks, context.scan, memory_model_options(context, true));
    note(format("models: memory %d nodes, memory transition %d nodes", memory_model.size, memory_transition_model.size));
    Run memory_run, memory_transition_run;
    memory_run.model = &memory_model;
    memory_run.memory = true;
    memory_transition_run.model = &memory_transition_model;
    memory_transition_run.memory = true;
    memory_transition_run.transition = true;
    memory_transition_run.base = 2 * sites;
    size_t offset = stuck_run.patterns.inputs.size() + transition_run.patterns.inputs.size();
    for (Run* run : {&memory_run, &memory_transition_run}) {
        generate_memory(context, faults, *run);
        compact(context, faults, *run);
        for (auto [index, cls] : run->gained) {
            faults[index].memory = true;
            faults[index].pattern += offset;
        }
        offset += run->patterns.inputs.size();
    }

    for (auto& fault : faults) {
        const FaultEntry& head = faults[fault.representative];
        if (&fault != &head && fault.cls == NONE) {
            fault.cls = head.cls;
            fault.pattern = head.pattern;
        }
        if (fault.cls == NONE) throw AtpgError("fault left without a class at " + context.sites[fault.site].name);
    }
    std::vector<Run*> runs{&stuck_run, &transition_run};
    write_patterns(context, {&stuck_run, &transition_run, &memory_run, &memory_transition_run}, options.out + "/patterns.txt");
    write_reports(context, faults, runs, structure_info, seconds_since(start_time), {&memory_run, &memory_transition_run});
    write_memory_report(context, faults, {&memory_run, &memory_transition_run});
    note("written " + options.out + "/patterns.txt, faults.tsv, coverage.rpt");
    return 0;
}

// SINGLE-FAULT PREDICTION
const char* pattern_kinds[] = {"stuck", "transition", "memory", "memory_transition"};

struct StoredPattern {
    int kind = 0;  // index in pattern_kinds
    bool transition = false;
    std::vector<uint8_t> values;  // per model input
    std::vector<std::string> unload;
    std::string outputs;
};

bool has_memory_patterns(const std::string& path) {
    std::ifstream stream(path);
    std::string line;
    while (std::getline(stream, line))
        if (line.rfind("pattern ", 0) == 0 && line.find(" memory") != std::string::npos) return true;
    return false;
}

// models by pattern kind; a memory model may be null when the file has no memory pattern
std::vector<StoredPattern> read_patterns(const Context& context, const std::vector<const Model*>& models) {
    const std::string& path = context.options.patterns;
    std::ifstream stream(path);
    if (!stream) throw AtpgError(path + ": cannot open the patterns");
    auto offsets = chain_offsets(context);
    std::vector<StoredPattern> patterns;
    std::string line;
    int number = 0;
    StoredPattern* current = nullptr;
    auto fail = [&](const std::string& why) { return AtpgError(format("%s:%d: %s", path.c_str(), number, why.c_str())); };
    while (std::getline(stream, line)) {
        number++;
        std::istringstream words(line);
        std::string key;
        words >> key;
        if (key == "pattern") {
            long index;
            std::string kind;
            words >> index >> kind;
            int found = std::find(pattern_kinds, pattern_kinds + 4, kind) - pattern_kinds;
            if (index != (long)patterns.size() || found == 4 || !models[found]) throw fail("cannot read " + line);
            patterns.push_back({});
            current = &patterns.back();
            current->kind = found;
            current->transition = found & 1;
            const Model& model = *models[found];
            current->values.assign(model.inputs.size(), 0);
            current->unload.assign(context.scan.chains.size(), "");
            continue;
        }
        if (!current) continue;
        const Model& model = *models[current->kind];
        std::string text;
        if (key == "inputs") {
            words >> text;
            if (text.size() != model.pi_inputs.size()) throw fail("inputs of the wrong length");
            for (size_t i = 0; i < text.size(); i++) current->values[model.pi_inputs[i]] = text[i] == '1';
        } else if (key == "axi_phase") {
            words >> text;
            if (text != "-" && text.size() != model.axi_inputs.size()) throw fail("axi_phase of the wrong length");
            for (size_t i = 0; i < model.axi_inputs.size() && text != "-"; i++) current->values[model.axi_inputs[i]] = text[i] == '1';
        } else if (key == "load" || key == "unload") {
            size_t chain;
            words >> chain >> text;
            if (chain >= context.scan.chains.size() || text.size() != context.scan.chains[chain].flops.size())
                throw fail("cannot read " + key + " line");
            if (key == "unload") {
                current->unload[chain] = text;
                continue;
            }
            const Chain& scan_chain = context.scan.chains[chain];
            int length = scan_chain.flops.size();
            for (int k = 0; k < length; k++) {
                int j = length - 1 - k, index = offsets[chain] + j;
                current->values[model.state_inputs[index]] =
                    (text[k] == '1') ^ context.scan_shift_inverted[index] ^ scan_chain.flop_inverted[j];
            }
        } else if (key == "outputs") {
            words >> current->outputs;
        } else if (key == "end") {
            current = nullptr;
        } else {
            throw fail("cannot read " + line);
        }
    }
    if (patterns.empty()) throw AtpgError(path + ": no patterns");
    return patterns;
}

struct FaultRecord {
    long id;
    std::string model, site, cls, detail;
};

std::vector<FaultRecord> read_faults(const std::string& path) {
    std::ifstream stream(path);
    if (!stream) throw AtpgError(path + ": cannot open the fault list");
    std::vector<FaultRecord> faults;
    std::string line;
    std::getline(stream, line);
    int number = 1;
    while (std::getline(stream, line)) {
        number++;
        std::vector<std::string> fields;
        std::string field;
        std::istringstream columns(line);
        while (std::getline(columns, field, '\t')) fields.push_back(field);
        if (fields.size() != 6) throw AtpgError(format("%s:%d: cannot read '%s'", path.c_str(), number, line.c_str()));
        faults.push_back({std::stol(fields[0]), fields[1], fields[2], fields[3], fields[4]});
    }
    return faults;
}

// Places where the single-fault simulation of one pattern differs from the good machine.
std::string fails(const Context& context, const Model& model, const StoredPattern& pattern, const Fault& fault) {
    std::vector<std::vector<uint8_t>> list{pattern.values};
    auto words = pack(model, list, 0, 1);
    std::vector<Word> good;
    good_simulate(model, words, good);
    FaultScratch scratch;
    std::vector<std::pair<int, Word>> differences;
    // Bits whose good value is known but whose faulty value is X may fail either way
    // in a four-state simulation, so they are listed apart and never count as a detection.
    std::set<int> unknown;
    auto known = [](const Word& word) { return ((word.one | word.zero) & 1) != 0; };
    if (fault.transition && context.clock_site[fault.site]) {
        auto toggles = capture_toggles(model, good, 1);
        for (int flop : context.clock_flops[fault.site]) {
            if (toggles[flop]) differences.push_back({model.captures[flop], Word{1, 0}});
            else if (!model.first_captures.empty() && known(good[model.captures[flop]]) &&
                     !known(good[model.first_captures[flop]]))
                unknown.insert(model.captures[flop]);
        }
    } else {
        fault_simulate(model, good, 1, fault, scratch, &differences);
        for (int node : model.observed)
            if (scratch.stamp.size() == good.size() && scratch.stamp[node] == scratch.current && known(good[node]) &&
                !known(scratch.faulty[node]))
                unknown.insert(node);
    }
    std::map<int, std::pair<int, int>> capture_place;
    auto offsets = chain_offsets(context);
    for (size_t c = 0; c < context.scan.chains.size(); c++) {
        const Chain& chain = context.scan.chains[c];
        int length = chain.flops.size();
        for (int j = 0; j < length; j++) {
            int index = offsets[c] + j, k = length - 1 - j;
            capture_place[model.captures[index]] = {c, k};
            // the file's unload must be what the loads and inputs give
            int flip = context.scan_shift_inverted[index] ^ chain.flop_inverted[j] ^ chain.out_inverted;
            if (value_char(good[model.captures[index]], 0, flip) != pattern.unload[c][k])
                throw AtpgError(format("pattern file: chain %zu unload %d differs from the simulation of its loads", c, k));
        }
    }
    std::map<int, int> output_place;
    for (size_t o = 0; o < model.po_nodes.size(); o++) output_place[model.po_nodes[o]] = o;
    std::vector<std::string> items;
    std::vector<std::pair<std::pair<int, int>, std::string>> sorted;
    for (int node : unknown) {
        auto capture = capture_place.find(node);
        if (capture != capture_place.end()) {
            auto [chain, k] = capture->second;
            sorted.push_back({{chain, k}, format("%d:%d:%c:u", chain, k, pattern.unload[chain][k])});
        }
        auto output = output_place.find(node);
        if (output != output_place.end() && pattern.kind % 2 == 0)
            sorted.push_back({{1 << 30, output->second}, format("out:%s:%c:u", context.design.ports[model.po_ports[output->second]].name.c_str(),
                                                                 pattern.outputs[output->second])});
    }
    for (auto& [node, bits] : differences) {
        auto capture = capture_place.find(node);
        if (capture != capture_place.end()) {
            auto [chain, k] = capture->second;
            char expected = pattern.unload[chain][k];
            sorted.push_back({{chain, k}, format("%d:%d:%c", chain, k, expected)});
        }
        auto output = output_place.find(node);
        if (output != output_place.end() && !pattern.transition) {
            char expected = pattern.outputs[output->second];
            sorted.push_back({{1 << 30, output->second},
                              format("out:%s:%c", context.design.ports[model.po_ports[output->second]].name.c_str(), expected)});
        }
    }
    std::sort(sorted.begin(), sorted.end());
    std::string text;
    for (auto& item : sorted) text += (text.empty() ? "" : ",") + item.second;
    return text.empty() ? "-" : text;
}

// Kind of every pattern in file order, from the pattern lines
std::vector<std::string> kinds_in_file(const std::string& path) {
    std::ifstream stream(path);
    if (!stream) throw AtpgError(path + ": cannot open the patterns");
    std::vector<std::string> kinds;
    std::string line;
    while (std::getline(stream, line)) {
        if (line.rfind("pattern ", 0) != 0) continue;
        std::istringstream words(line);
        std::string word, kind;
        long index = -1;
        words >> word >> index >> kind;
        if (index != (long)kinds.size() || kind.empty()) throw AtpgError(path + ": cannot read '" + line + "'");
        kinds.push_back(kind);
    }
    return kinds;
}

// Pins of the logic that drives the macros' ce_in, we_in, addr_in and wd_in: the macro pins, the
// combinational cone behind them and the outputs of the storage and ports that feed it
std::vector<uint8_t> macro_input_sites(const Context& context) {
    const Design& design = context.design;
    std::vector<uint8_t> marked(context.sites.size(), 0), seen(design.net_names.size(), 0);
    auto site_of = [&](int cell, int pin) {
        return context.site_index.at(design.cells[cell].name + "/" + design.cells[cell].lib->pins[pin].name);
    };
    std::vector<int> nets;
    for (size_t c = 0; c < design.cells.size(); c++) {
        const LibCell& lib = *design.cells[c].lib;
        if (lib.kind != CELL_MACRO) continue;
        for (int pin : lib.inputs) {
            const std::string& name = lib.pins[pin].name;
            if (name.rfind("ce_in", 0) && name.rfind("we_in", 0) && name.rfind("addr_in", 0) && name.rfind("wd_in", 0)) continue;
            marked[site_of(c, pin)] = 1;
            if (design.cells[c].nets[pin] >= 0) nets.push_back(design.cells[c].nets[pin]);
        }
    }
    long macro_pins = std::count(marked.begin(), marked.end(), 1);
    if (!macro_pins) throw AtpgError("sample: no macro input pin found");
    while (!nets.empty()) {
        int net = nets.back();
        nets.pop_back();
        if (seen[net]) continue;
        seen[net] = 1;
        const PinRef& driver = design.driver[net];
        if (driver.cell == -1) {
            marked[context.sites.size() - design.ports.size() + driver.pin] = 1;
            continue;
        }
        if (driver.cell < 0) continue;
        marked[site_of(driver.cell, driver.pin)] = 1;
        const Cell& cell = design.cells[driver.cell];
        if (cell.lib->kind != CELL_COMB) continue;
        for (int pin : cell.lib->inputs) {
            marked[site_of(driver.cell, pin)] = 1;
            if (cell.nets[pin] >= 0) nets.push_back(cell.nets[pin]);
        }
    }
    note(format("sample: %ld pins drive the macro inputs, %ld of them at the macros",
                (long)std::count(marked.begin(), marked.end(), 1), macro_pins));
    return marked;
}

int predict(Context& context, bool sample) {
    read_setup(context);
    Model stuck, transition, memory, memory_transition;
    build_model(stuck, context.design, context.clocks, context.scan, model_options(context, 1));
    build_model(transition, context.design, context.clocks, context.scan, model_options(context, 2));
    std::vector<const Model*> models{&stuck, &transition, nullptr, nullptr};
    if (has_memory_patterns(context.options.patterns)) {
        build_model(memory, context.design, context.clocks, context.scan, memory_model_options(context, false));
        build_model(memory_transition, context.design, context.clocks, context.scan, memory_model_options(context, true));
        models[2] = &memory;
        models[3] = &memory_transition;
    }
    auto patterns = read_patterns(context, models);
    auto faults = read_faults(context.options.faults);
    auto fault_for = [&](const FaultRecord& record) {
        auto site = context.site_index.find(record.site);
        if (site == context.site_index.end()) throw AtpgError("no site " + record.site);
        int model = std::find(model_names, model_names + 4, record.model) - model_names;
        if (model == 4) throw AtpgError("unknown fault model " + record.model);
        return Fault{site->second, (uint8_t)(model & 1), model >= 2};
    };
    if (!sample) {
        if (context.options.fault_id < 0 || context.options.fault_id >= (long)faults.size() || context.options.pattern < 0 ||
            context.options.pattern >= (long)patterns.size())
            throw AtpgError("predict needs --id and --pattern within the lists");
        const FaultRecord& record = faults[context.options.fault_id];
        const StoredPattern& pattern = patterns[context.options.pattern];
        Fault fault = fault_for(record);
        if (fault.transition != pattern.transition) throw AtpgError("fault model and pattern kind differ");
        printf("%ld\t%s\t%s\t%s\t%ld\t%s\n", record.id, record.model.c_str(), record.site.c_str(), record.cls.c_str(),
               context.options.pattern, fails(context, *models[pattern.kind], pattern, fault).c_str());
        return 0;
    }

    // sampler: each pattern's good machine is checked against the file as well
    std::mt19937_64 random(context.options.sample_seed);
    auto kinds = kinds_in_file(context.options.patterns);
    auto macro_inputs = macro_input_sites(context);
    std::map<std::string, std::vector<long>> pools;
    std::map<std::string, std::map<std::string, std::vector<long>>> proofs;  // UR by proof kind, then model
    for (auto& record : faults) {
        std::string base = record.detail.substr(0, record.detail.find(';'));
        bool stuck_model = record.model == "sa0" || record.model == "sa1";
        auto site = context.site_index.find(record.site);
        if (site == context.site_index.end()) throw AtpgError("sample: no site " + record.site);
        bool clock = !stuck_model && context.clock_site[site->second];
        if (record.cls == "DT") {
            long index = std::stol(base);
            if (index < 0 || index >= (long)kinds.size()) throw AtpgError(format("sample: fault %ld names pattern %ld", record.id, index));
            bool memory = kinds[index].rfind("memory", 0) == 0;
            bool region = context.sites[site->second].unit == "u_reader" || macro_inputs[site->second];
            if (clock && context.clock_flops[site->second].size() > 1) pools["clock-network transition DT in the tree"].push_back(record.id);
            else if (clock) pools["clock-network transition DT at one flop"].push_back(record.id);
            else if (memory && region) pools["memory DT in the reader or macro inputs"].push_back(record.id);
            else pools[stuck_model ? "stuck DT" : "transition DT"].push_back(record.id);
        }
        if (stuck_model && (record.cls == "UT" || record.cls == "UB")) pools[record.cls].push_back(record.id);
        if (record.cls == "UR") {
            std::string kind = base.substr(0, base.find(' '));
            while (!kind.empty() && std::ispunct((unsigned char)kind.back())) kind.pop_back();
            proofs[kind][stuck_model ? "stuck" : "transition"].push_back(record.id);
        }
        if (record.cls == "DC") pools["DC"].push_back(record.id);
    }

    // Each proof kind is sampled from its stuck-at faults, or from its transition faults where it
    // has too few, since stuck-at-bound proofs exist only for transition faults.
    const int per_proof = 5;
    for (const char* kind : {"shared-net", "stuck-at-bound", "search"}) {
        auto& models = proofs[kind];
        pools[std::string("UR ") + kind] = (int)models["stuck"].size() >= per_proof ? models["stuck"] : models["transition"];
    }
    std::vector<std::pair<std::string, int>> wanted{
        {"stuck DT", 60}, {"transition DT", 25}, {"DC", 25}, {"memory DT in the reader or macro inputs", 20},
        {"clock-network transition DT in the tree", 10}, {"clock-network transition DT at one flop", 10}, {"UT", 5}, {"UB", 5}, {"UR shared-net", per_proof},
        {"UR stuck-at-bound", per_proof}, {"UR search", per_proof}};
    for (auto& [pool, count] : wanted) {
        auto quota = context.options.sample_quota.find(pool);
        if (quota != context.options.sample_quota.end()) count = quota->second;
    }
    for (auto& [pool, count] : context.options.sample_quota)
        if (std::none_of(wanted.begin(), wanted.end(), [&](auto& item) { return item.first == pool; }))
            throw AtpgError("sample: no pool " + pool);
    std::string path = context.options.out + "/sample.tsv";
    std::ofstream out(path);
    if (!out) throw AtpgError(path + ": cannot write");
    out << "# generated by " << context.options.command_line << " (sample seed " << context.options.sample_seed << ")\n";
    out << "ID\tMODEL\tSITE\tCLASS\tPATTERN\tFAILS\n";
    int written = 0, mismatches = 0;
    for (auto& [pool, count] : wanted) {
        auto& ids = pools[pool];
        if ((int)ids.size() < count) throw AtpgError(format("sample: only %zu faults in %s", ids.size(), pool.c_str()));
        std::shuffle(ids.begin(), ids.end(), random);
        std::sort(ids.begin(), ids.begin() + count);
        for (int i = 0; i < count; i++) {
            const FaultRecord& record = faults[ids[i]];
            std::string base = record.detail.substr(0, record.detail.find(';'));
            std::string pattern_text = "-", text = "-";
            if (record.cls == "DT") {
                long index = std::stol(base);
                const StoredPattern& pattern = patterns.at(index);
                const Model& model = *models[pattern.kind];
                if (fault_for(record).transition != pattern.transition)
                    throw AtpgError(format("sample: fault %ld and its pattern %ld differ in kind", record.id, index));
                Fault fault = fault_for(record);
                text = fails(context, model, pattern, fault);
                bool sure = false;
                for (size_t start = 0; start < text.size();) {
                    size_t end = text.find(',', start);
                    if (end == std::string::npos) end = text.size();
                    if (text != "-" && text.compare(end - 2, 2, ":u") != 0) sure = true;
                    start = end + 1;
                }
                if (!sure) mismatches++;
                pattern_text = std::to_string(index);
            } else if (record.cls == "DC") {
                pattern_text = "chain";
                text = base.substr(0, base.find(' '));
            }
            out << record.id << "\t" << record.model << "\t" << record.site << "\t" << record.cls << "\t" << pattern_text
                << "\t" << text << "\n";
            written++;
        }
    }
    out.close();
    std::string sizes;
    for (auto& [pool, count] : wanted) sizes += format("%s%d %s", sizes.empty() ? "" : ", ", count, pool.c_str());
    note(format("sample: %d faults (%s), seed %d, written to %s", written, sizes.c_str(), context.options.sample_seed, path.c_str()));
    if (mismatches) throw AtpgError(format("sample: %d detected faults show no failure in their pattern", mismatches));
    return 0;
}

}  // namespace

int main(int argc, char** argv) {
    try {
        Context context;
        context.options = parse_options(argc, argv);
        std::filesystem::create_directories(context.options.out);
        load_context(context);
        if (context.options.command == "check") return check(context);
        if (context.options.command == "setup") return write_setup(context);
        if (context.options.command == "predict") return predict(context, false);
        if (context.options.command == "sample") return predict(context, true);
        if (context.options.command != "run") throw AtpgError("unknown command " + context.options.command);
        return run(context);
    } catch (const std::exception& error) {
        fprintf(stderr, "atpg: error: %s\n", error.what());
        return 1;
    }
}
