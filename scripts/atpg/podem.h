#pragma once
#include "model.h"

enum PodemResult { PODEM_TEST, PODEM_UNTESTABLE, PODEM_ABORT };

struct PodemOptions {
    int backtrack_limit = 100;
    bool x_sources_free = false;   // X sources may be set, to tell X blocking from redundancy
    bool axi_unconstrained = false; // axi_phase may be 1 in both frames
    bool site_first = false;        // transition: activate in capture before the launch value
    bool axi_last_two = true;       // axi_phase never 1 in the last two frames
    bool constant_x_closed = false; // X constants (unwritten macro words) are never objectives
};

struct PodemStatic {
    std::vector<int> cost0, cost1;   // controllability
    std::vector<int> distance;       // levels to an observation point
    std::vector<int> input_of_node;  // input index, -1
    std::vector<Word> base;          // values with every input X
    std::vector<std::vector<uint8_t>> tables;  // three-valued truth tables, fanins in base 3
    std::vector<int> table_of_node;            // -1 above six fanins
};

void podem_prepare(const Model& model, PodemStatic& data);

// The scratch keeps the values of the inputs fixed so far (none after podem_reset) between calls, and
// a journal of every change, so that a call costs only the nodes it touches.
struct PodemScratch {
    std::vector<uint8_t> good, faulty;
    std::vector<int> heap;
    std::vector<uint32_t> mark;
    uint32_t stamp = 0;
    std::vector<int> differing;      // nodes with good != faulty, both known
    std::vector<int> differing_position;
    std::vector<std::pair<int, uint16_t>> journal;  // node, previous good | faulty << 8
    std::vector<int> frontier, open, stack;
    bool ready = false;
};

// Back to every input X.
void podem_reset(const Model& model, const PodemStatic& data, PodemScratch& scratch);

// Fixes the inputs that the cube sets (0 or 1), without a fault, for the calls that follow.
void podem_fix(const Model& model, const PodemStatic& data, PodemScratch& scratch, const std::vector<uint8_t>& cube);

// Searches a test on top of the fixed inputs and leaves the scratch as it found it. cube gets one
// value (0, 1, 2 for free) per model input on PODEM_TEST, the fixed inputs included.
PodemResult podem(const Model& model, const PodemStatic& data, const Fault& fault, const PodemOptions& options,
                  PodemScratch& scratch, std::vector<uint8_t>& cube);
