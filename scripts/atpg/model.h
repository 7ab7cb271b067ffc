#pragma once
#include "atpg.h"

#include <functional>

enum NodeKind : uint8_t { NODE_INPUT, NODE_CONST, NODE_GATE };
enum : uint8_t { VALUE_ZERO = 0, VALUE_ONE = 1, VALUE_X = 2, VALUE_X_SOURCE = 3 };

struct HeldPorts {
    std::map<std::string, int> values;  // ports the tester holds, with their value
};

struct ModelOptions {
    int frames = 1;                                 // 1 stuck-at, 2 launch-off-capture, 4 memory
    bool memory = false;                            // macros read and written in every frame
    bool strobe_last = false;                       // outputs strobed in the last frame (memory stuck-at)
    std::map<std::string, int> held;                // port values held during capture
    std::vector<std::string> frame_constant_ports;  // clocks and scan_en, by their capture value
    std::vector<uint8_t> storage_value;             // by cell: stored value of a non-scan element (0, 1, 2)
};

struct Model {
    int size = 0, frames = 1;
    std::vector<uint8_t> kind, constant;
    std::vector<int> fanin_start, fanins, program, fanout_start, fanouts, level;
    std::vector<Program> programs;
    std::vector<int> node_cell;                 // cell that a node models, -1 for ports
    std::map<int, std::string> labels;          // origin of constant nodes

    // inputs that a pattern sets: primary inputs, axi_phase of each frame, scan flop states
    std::vector<int> inputs;
    std::vector<int> pi_ports, pi_inputs;       // pattern inputs (port index, input index)
    std::vector<int> axi_inputs;                // input index per frame
    std::vector<int> state_inputs;              // input index per scan flop (ScanFlop order)
    std::vector<int> scan_cells;                // cell per scan flop
    std::vector<int> captures;                  // last frame capture node per scan flop
    std::vector<int> first_captures;            // frame-1 capture node per scan flop
    std::vector<int> po_ports, po_nodes;        // frame-1 strobed outputs
    std::vector<int> last_po_nodes;             // last-frame outputs, never strobed
    std::vector<int> observed;                  // observation nodes
    std::vector<uint8_t> is_observed;
    std::vector<int> hold_cells, hold_nodes, hold_frames;  // non-scan storage in the clk domain
    std::vector<uint8_t> hold_values;

    // fault sites (design pins, then ports), in the last frame
    int site_count = 0;
    std::vector<int> pin_base;                  // by cell
    std::vector<int> site_value;                // node whose good value is the site's value
    std::vector<uint8_t> site_stem;             // a fault here replaces the node's value
    std::vector<int> injection_start;           // CSR of (node, fanin) pairs for pin faults
    std::vector<std::pair<int, int>> injections;
    std::vector<int> counterpart;               // last-frame node -> node of the frame before it
    // every frame's site nodes and injections of a memory model (site * frames + frame), since a
    // stuck-at fault there is present in every frame
    std::vector<int> frame_site_value;
    std::vector<int> frame_injection_start;
    std::vector<std::pair<int, int>> frame_injections;
    std::vector<int> macro_read_nodes;          // read data of every macro in frames 2 and later
    int capture_site_base = -1;                 // first capture site, by scan flop (two frames only)
};

void build_model(Model& model, const Design& design, const std::vector<ClockInfo>& clocks, const ScanInfo& scan,
                 const ModelOptions& options);

// SIMULATION
struct Fault {
    int site;
    uint8_t stuck;     // 0 or 1
    bool transition;   // needs the site at the stuck value in the frame before the last
};

void good_simulate(const Model& model, const std::vector<Word>& input_values, std::vector<Word>& values);

struct FaultScratch {
    std::vector<Word> faulty;
    std::vector<uint32_t> stamp;
    uint32_t current = 0;
    std::vector<int> heap;
    void prepare(int size) {
        if ((int)faulty.size() != size) {
            faulty.assign(size, Word{});
            stamp.assign(size, 0);
        }
    }
};

// Returns the patterns (bits) that detect the fault; per_observed gets the differing bits per observation
// node when it is given.
uint64_t fault_simulate(const Model& model, const std::vector<Word>& good, uint64_t valid, const Fault& fault,
                        FaultScratch& scratch, std::vector<std::pair<int, Word>>* differences = nullptr);

void parallel_for(int count, int threads, const std::function<void(int, int)>& body);
