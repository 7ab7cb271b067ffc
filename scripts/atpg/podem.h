#pragma once
#include "model.h"

enum PodemResult { PODEM_TEST, PODEM_UNTESTABLE, PODEM_ABORT };

struct PodemOptions {
    int backtrack_limit = 100;
    bool x_sources_free = false;   // X sources may be set, to tell X blocking from redundancy
    bool axi_unconstrained = false; // axi_phase may be 1 in both frames
};

struct PodemStatic {
    std::vector<int> cost0, cost1;   // controllability
    std::vector<int> distance;       // levels to an observation point
    std::vector<int> input_of_node;  // input index, -1
    std::vector<Word> base;          // values with every input X
};

void podem_prepare(const Model& model, PodemStatic& data);

struct PodemScratch {
    std::vector<uint8_t> good, faulty;
    std::vector<int> heap;
    std::vector<uint32_t> mark;
    uint32_t stamp = 0;
    std::vector<int> differing;      // nodes with good != faulty, both known
    std::vector<int> differing_position;
};

// cube gets one value (0, 1, 2 for free) per model input on PODEM_TEST.
PodemResult podem(const Model& model, const PodemStatic& data, const Fault& fault, const PodemOptions& options,
                  PodemScratch& scratch, std::vector<uint8_t>& cube);
