#pragma once
#include <cstdint>
#include <map>
#include <stdexcept>
#include <string>
#include <unordered_map>
#include <vector>

struct AtpgError : std::runtime_error {
    using std::runtime_error::runtime_error;
};

std::string format(const char* pattern, ...);

// EXPRESSIONS
// A program is postfix: a value >= 0 pushes that fanin, the others are operators.
enum : int { OP_NOT = -1, OP_AND = -2, OP_OR = -3, OP_XOR = -4, OP_ZERO = -5, OP_ONE = -6 };
using Program = std::vector<int>;
Program compile_expression(const std::string& text, const std::map<std::string, int>& variables);

// Three-valued words: bit i of one is set when pattern i is 1, of zero when it is 0.
struct Word {
    uint64_t one = 0, zero = 0;
};
Word run_program(const Program& program, const Word* fanins);

// LIBERTY
enum PinDirection { PIN_INPUT, PIN_OUTPUT, PIN_INTERNAL };
enum CellKind { CELL_COMB, CELL_FLOP, CELL_LATCH, CELL_GATE, CELL_MACRO };

struct LibPin {
    std::string name;
    PinDirection direction = PIN_INPUT;
    std::string function;
};

struct LibCell {
    std::string name;
    CellKind kind = CELL_COMB;
    std::vector<LibPin> pins;
    std::map<std::string, int> pin_index;
    std::vector<int> inputs, outputs;  // pin indices
    std::string state, state_complement;  // ff or latch variables
    std::string next_state, clocked_on, clear, preset;
    char clear_preset = 'L';
    std::string enable, data_in;        // latch
    std::string gate_open;              // clock gate latch value while its clock is low
    std::string gate_clock;             // clock pin of a clock gate
    std::string file;
    int buffer = -1;  // 0 buffer, 1 inverter, -1 neither
    int pin(const std::string& name) const {
        auto found = pin_index.find(name);
        return found == pin_index.end() ? -1 : found->second;
    }
};

struct Library {
    std::map<std::string, LibCell> cells;
    void load(const std::vector<std::string>& files, const std::vector<std::string>& wanted);
};

// NETLIST
struct Port {
    std::string name;
    bool input = true;
    int net = -1;
};

struct Cell {
    std::string name;
    const LibCell* lib = nullptr;
    std::vector<int> nets;  // by lib pin index, -1 unconnected
};

struct PinRef {
    int cell;  // -1 for a port
    int pin;   // lib pin index, or port index
};

struct Design {
    std::string top;
    std::vector<Cell> cells;
    std::vector<Port> ports;
    std::vector<std::string> net_names;
    std::vector<PinRef> driver;                 // by net; cell -2 when undriven
    std::vector<std::vector<PinRef>> loads;     // by net
    std::map<std::string, int> cell_index, port_index;
    int constant_net[2] = {-1, -1};
};

void read_design(Design& design, const std::vector<std::string>& netlists, const std::string& top,
                 Library& library, const std::vector<std::string>& lib_files);

// CLOCKS AND CHAINS
struct ClockInfo {
    int root_port = -1;          // port index
    bool inverted = false;
    std::vector<int> gates;      // clock gate cells from the root down
    std::vector<PinRef> path;    // pins on the clock path, the storage clock pin included
};

struct ChainElement {
    int cell;
    bool lockup;
    bool inverted;  // polarity at its scan input against scan_in
};

struct Chain {
    int index;
    std::string scan_in, scan_out;
    int scan_in_port = -1, scan_out_port = -1;
    std::vector<ChainElement> elements;
    std::vector<int> flops;     // cells, scan_in side first
    std::vector<bool> flop_inverted;
    bool out_inverted = false;
};

struct ScanInfo {
    std::vector<Chain> chains;
    std::vector<int> chain_of_cell, position_of_cell;  // -1 when in no chain
    std::vector<PinRef> scan_path;        // serial path pins with the chain they stop
    std::vector<int> scan_path_chain;
    std::vector<PinRef> scan_enable_tree; // pins of the scan_en tree
    std::vector<int> scan_enable_shift;   // value of that pin in shift
    std::vector<int> scan_out_gates;      // cells
};

std::vector<ClockInfo> trace_clocks(const Design& design);
ScanInfo read_chains(const Design& design, const std::string& chain_file, const std::string& tile_chain_file,
                     const std::vector<ClockInfo>& clocks);

std::string unit_of(const std::string& instance);
