#include "podem.h"

#include <algorithm>
#include <map>

namespace {

const int UNREACHABLE = 1 << 28;

inline Word word_of(uint8_t value) {
    return value == 1 ? Word{1, 0} : value == 0 ? Word{0, 1} : Word{0, 0};
}
inline uint8_t scalar_of(Word value) { return (value.one & 1) ? 1 : (value.zero & 1) ? 0 : VALUE_X; }

}  // namespace

void podem_prepare(const Model& model, PodemStatic& data) {
    std::vector<Word> inputs(model.inputs.size(), Word{0, 0});
    good_simulate(model, inputs, data.base);
    data.input_of_node.assign(model.size, -1);
    for (size_t i = 0; i < model.inputs.size(); i++) data.input_of_node[model.inputs[i]] = i;

    // controllability
    data.cost0.assign(model.size, UNREACHABLE);
    data.cost1.assign(model.size, UNREACHABLE);
    Word local[64];
    for (int node = 0; node < model.size; node++) {
        if (model.kind[node] == NODE_INPUT) {
            data.cost0[node] = data.cost1[node] = 1;
            continue;
        }
        if (model.kind[node] == NODE_CONST) {
            if (model.constant[node] == 0) data.cost0[node] = 0;
            if (model.constant[node] == 1) data.cost1[node] = 0;
            if (model.constant[node] == VALUE_X_SOURCE) data.cost0[node] = data.cost1[node] = 1000;
            continue;
        }
        int start = model.fanin_start[node], count = model.fanin_start[node + 1] - start;
        const Program& program = model.programs[model.program[node]];
        for (int value = 0; value < 2; value++) {
            long best = UNREACHABLE;
            for (int k = 0; k < count; k++)
                for (int b = 0; b < 2; b++) {
                    for (int j = 0; j < count; j++) local[j] = Word{0, 0};
                    local[k] = word_of(b);
                    if (scalar_of(run_program(program, local)) != value) continue;
                    int fanin = model.fanins[start + k];
                    best = std::min<long>(best, (b ? data.cost1[fanin] : data.cost0[fanin]) + 1);
                }
            if (best >= UNREACHABLE && count <= 10) {
                for (int combo = 0; combo < (1 << count); combo++) {
                    long total = 1;
                    for (int k = 0; k < count; k++) {
                        int b = (combo >> k) & 1;
                        local[k] = word_of(b);
                        int fanin = model.fanins[start + k];
                        total += b ? data.cost1[fanin] : data.cost0[fanin];
                    }
                    if (scalar_of(run_program(program, local)) == value) best = std::min(best, total);
                }
            }
            (value ? data.cost1 : data.cost0)[node] = std::min<long>(best, UNREACHABLE);
        }
    }

    // truth tables of the gates with up to six fanins
    data.table_of_node.assign(model.size, -1);
    std::map<std::pair<int, int>, int> known;
    for (int node = 0; node < model.size; node++) {
        if (model.kind[node] != NODE_GATE) continue;
        int count = model.fanin_start[node + 1] - model.fanin_start[node];
        if (count > 6) continue;
        auto key = std::make_pair(model.program[node], count);
        auto found = known.find(key);
        if (found != known.end()) {
            data.table_of_node[node] = found->second;
            continue;
        }
        int size = 1;
        for (int k = 0; k < count; k++) size *= 3;
        std::vector<uint8_t> table(size);
        for (int index = 0; index < size; index++) {
            for (int k = 0, rest = index; k < count; k++, rest /= 3) local[k] = word_of(rest % 3);
            table[index] = scalar_of(run_program(model.programs[model.program[node]], local));
        }
        known[key] = data.tables.size();
        data.table_of_node[node] = data.tables.size();
        data.tables.push_back(std::move(table));
    }

    // distance to an observation point
    data.distance.assign(model.size, UNREACHABLE);
    for (int node = model.size - 1; node >= 0; node--) {
        if (model.is_observed[node]) data.distance[node] = 0;
        for (int k = model.fanout_start[node]; k < model.fanout_start[node + 1]; k++)
            data.distance[node] = std::min(data.distance[node], data.distance[model.fanouts[k]] + 1);
    }
}

namespace {

struct Search {
    const Model& model;
    const PodemStatic& data;
    const Fault& fault;
    const PodemOptions& options;
    PodemScratch& scratch;
    int site = -1, init = -1;
    bool stem = false;
    uint8_t stuck = 0;
    int first_injection = 0, last_injection = 0;
    const std::vector<std::pair<int, int>>* injections = nullptr;
    int sites[8] = {}, site_total = 0;  // every frame's site node of a memory stuck-at fault
    int activate = 0;                   // the frame site that this search activates

    bool is_site(int node) const {
        for (int i = 0; i < site_total; i++)
            if (sites[i] == node) return true;
        return false;
    }

    uint8_t& good(int node) { return scratch.good[node]; }
    uint8_t& faulty(int node) { return scratch.faulty[node]; }

    bool differs(int node) {
        uint8_t g = scratch.good[node], f = scratch.faulty[node];
        return g <= 1 && f <= 1 && g != f;
    }

    void track(int node) {
        bool inside = scratch.differing_position[node] >= 0;
        bool now = differs(node);
        if (now == inside) return;
        if (now) {
            scratch.differing_position[node] = scratch.differing.size();
            scratch.differing.push_back(node);
        } else {
            int position = scratch.differing_position[node];
            int last = scratch.differing.back();
            scratch.differing[position] = last;
            scratch.differing_position[last] = position;
            scratch.differing.pop_back();
            scratch.differing_position[node] = -1;
        }
    }

    void evaluate(int node, uint8_t& good_value, uint8_t& faulty_value) {
        int start = model.fanin_start[node], count = model.fanin_start[node + 1] - start;
        if (data.table_of_node[node] >= 0) {
            const auto& table = data.tables[data.table_of_node[node]];
            int good_index = 0, faulty_index = 0;
            for (int k = count - 1; k >= 0; k--) {
                int fanin = model.fanins[start + k];
                good_index = good_index * 3 + scratch.good[fanin];
                faulty_index = faulty_index * 3 + scratch.faulty[fanin];
            }
            if (!stem)
                for (int i = first_injection; i < last_injection; i++)
                    if ((*injections)[i].first == node) {
                        int position = (*injections)[i].second, scale = 1;
                        for (int k = 0; k < position; k++) scale *= 3;
                        faulty_index += (stuck - (int)scratch.faulty[model.fanins[start + position]]) * scale;
                    }
            good_value = table[good_index];
            faulty_value = table[faulty_index];
            return;
        }
        Word good_in[64], faulty_in[64];
        bool same = true;
        for (int k = 0; k < count; k++) {
            int fanin = model.fanins[start + k];
            good_in[k] = word_of(scratch.good[fanin]);
            faulty_in[k] = word_of(scratch.faulty[fanin]);
            same &= scratch.good[fanin] == scratch.faulty[fanin];
        }
        if (!stem)
            for (int i = first_injection; i < last_injection; i++)
                if ((*injections)[i].first == node) {
                    faulty_in[(*injections)[i].second] = word_of(stuck);
                    same = false;
                }
        const Program& program = model.programs[model.program[node]];
        good_value = scalar_of(run_program(program, good_in));
        faulty_value = same ? good_value : scalar_of(run_program(program, faulty_in));
    }

    void set(int node, uint8_t good_value, uint8_t faulty_value) {
        uint8_t& g = scratch.good[node];
        uint8_t& f = scratch.faulty[node];
        if (g == good_value && f == faulty_value) return;
        scratch.journal.push_back({node, (uint16_t)(g | (f << 8))});
        g = good_value;
        f = faulty_value;
        track(node);
        for (int k = model.fanout_start[node]; k < model.fanout_start[node + 1]; k++) push(model.fanouts[k]);
    }

    void push(int node) {
        scratch.heap.push_back(node);
        std::push_heap(scratch.heap.begin(), scratch.heap.end(), std::greater<int>());
    }

    void propagate() {
        int previous = -1;
        while (!scratch.heap.empty()) {
            std::pop_heap(scratch.heap.begin(), scratch.heap.end(), std::greater<int>());
            int node = scratch.heap.back();
            scratch.heap.pop_back();
            if (node == previous) continue;
            previous = node;
            if (model.kind[node] != NODE_GATE) continue;
            uint8_t g, f;
            evaluate(node, g, f);
            if (stem && is_site(node)) f = stuck;
            set(node, g, f);
        }
    }

    void assign(int node, uint8_t value) {
        set(node, value, (stem && is_site(node)) ? stuck : value);
        propagate();
    }

    bool assignable(int node) {
        if (model.kind[node] == NODE_INPUT) return true;
        return options.x_sources_free && model.kind[node] == NODE_CONST && model.constant[node] >= VALUE_X;
    }

    // An X constant that no input can set is no objective, where the options close it.
    bool settable(int node) {
        return !options.constant_x_closed || model.kind[node] != NODE_CONST || assignable(node);
    }

    bool axi_violated() {
        size_t count = model.axi_inputs.size();
        if (options.axi_unconstrained || count < 2 || !options.axi_last_two) return false;
        return scratch.good[model.inputs[model.axi_inputs[count - 2]]] == 1 &&
               scratch.good[model.inputs[model.axi_inputs[count - 1]]] == 1;
    }

    // An X input in the fanin cone of a node, through X nodes; -1 when there is none.
    int any_input(int node) {
        if (++scratch.stamp == 0) {
            std::fill(scratch.mark.begin(), scratch.mark.end(), 0);
            scratch.stamp = 1;
        }
        auto& stack = scratch.stack;
        stack.assign(1, node);
        while (!stack.empty()) {
            int current = stack.back();
            stack.pop_back();
            if (scratch.mark[current] == scratch.stamp) continue;
            scratch.mark[current] = scratch.stamp;
            if (scratch.good[current] != VALUE_X && scratch.faulty[current] != VALUE_X) continue;
            if (assignable(current) && scratch.good[current] == VALUE_X) return current;
            if (model.kind[current] != NODE_GATE) continue;
            for (int k = model.fanin_start[current]; k < model.fanin_start[current + 1]; k++) stack.push_back(model.fanins[k]);
        }
        return -1;
    }

    int cost(int node, int value) {
        if (assignable(node) && model.kind[node] == NODE_CONST) return 1;
        return value ? data.cost1[node] : data.cost0[node];
    }

    // Walks an objective back to an input; returns (node, value) or node -1.
    std::pair<int, int> backtrace(int node, int value) {
        for (int steps = 0; steps < 100000; steps++) {
            if (assignable(node)) return {node, value};
            if (model.kind[node] != NODE_GATE || scratch.good[node] != VALUE_X) return {-1, 0};
            int start = model.fanin_start[node], count = model.fanin_start[node + 1] - start;
            Word local[64];
            auto& open = scratch.open;
            open.clear();
            for (int k = 0; k < count; k++) {
                local[k] = word_of(scratch.good[model.fanins[start + k]]);
                if (scratch.good[model.fanins[start + k]] == VALUE_X && settable(model.fanins[start + k])) open.push_back(k);
            }
            const Program& program = model.programs[model.program[node]];
            int best = -1, best_value = 0;
            long best_cost = UNREACHABLE;
            for (int k : open)
                for (int b = 0; b < 2; b++) {
                    Word saved = local[k];
                    local[k] = word_of(b);
                    bool enough = scalar_of(run_program(program, local)) == value;
                    local[k] = saved;
                    if (!enough) continue;
                    long c = cost(model.fanins[start + k], b);
                    if (c < best_cost) best = k, best_value = b, best_cost = c;
                }
            if (best < 0 && open.size() <= 10) {
                long cheapest = -1;
                unsigned chosen = 0;
                for (unsigned combo = 0; combo < (1u << open.size()); combo++) {
                    long total = 0;
                    for (size_t i = 0; i < open.size(); i++) {
                        int b = (combo >> i) & 1;
                        local[open[i]] = word_of(b);
                        total += cost(model.fanins[start + open[i]], b);
                    }
                    if (scalar_of(run_program(program, local)) == value && (cheapest < 0 || total < cheapest)) {
                        cheapest = total;
                        chosen = combo;
                    }
                }
                if (cheapest >= 0) {
                    long hardest = -1;
                    for (size_t i = 0; i < open.size(); i++) {
                        int b = (chosen >> i) & 1;
                        long c = cost(model.fanins[start + open[i]], b);
                        if (c >= UNREACHABLE) continue;
                        if (c > hardest) hardest = c, best = open[i], best_value = b;
                    }
                }
            }
            if (best < 0) return {-1, 0};
            node = model.fanins[start + best];
            value = best_value;
        }
        return {-1, 0};
    }

    bool x_path(int node) {
        if (++scratch.stamp == 0) {
            std::fill(scratch.mark.begin(), scratch.mark.end(), 0);
            scratch.stamp = 1;
        }
        auto& stack = scratch.stack;
        stack.assign(1, node);
        int visits = 0;
        while (!stack.empty()) {
            int current = stack.back();
            stack.pop_back();
            if (scratch.mark[current] == scratch.stamp) continue;
            scratch.mark[current] = scratch.stamp;
            if (++visits > 20000) return true;
            if (model.is_observed[current]) return true;
            for (int k = model.fanout_start[current]; k < model.fanout_start[current + 1]; k++) {
                int next = model.fanouts[k];
                if (scratch.good[next] == VALUE_X || scratch.faulty[next] == VALUE_X) stack.push_back(next);
            }
        }
        return false;
    }

    // The next objective, or a verdict: 1 test found, -1 this branch fails, 0 objective set.
    int objective(int& node, int& value) {
        if (axi_violated()) return -1;
        uint8_t launch = init >= 0 ? scratch.good[init] : stuck, g = scratch.good[site];
        if (launch <= 1 && launch != stuck) return -1;
        if (site_total > 1) {
            // activated in any frame, else in the frame of this search
            g = scratch.good[sites[activate]];
            for (int i = 0; i < site_total; i++) {
                uint8_t value = scratch.good[sites[i]];
                if (value <= 1 && value != stuck) g = value;
            }
            if (g == VALUE_X) {
                node = sites[activate];
                value = 1 - stuck;
                return 0;
            }
        }
        if (g == stuck) return -1;
        if (launch == VALUE_X && (g != VALUE_X || !options.site_first)) {
            node = init;
            value = stuck;
            return 0;
        }
        if (g == VALUE_X) {
            node = site;
            value = 1 - stuck;
            return 0;
        }
        for (int d : scratch.differing)
            if (model.is_observed[d]) return 1;

        // D-frontier
        auto& frontier = scratch.frontier;
        frontier.clear();
        auto consider = [&](int gate) {
            if (model.kind[gate] != NODE_GATE || differs(gate)) return;
            if (scratch.good[gate] != VALUE_X && scratch.faulty[gate] != VALUE_X) return;
            frontier.push_back(gate);
        };
        for (int d : scratch.differing)
            for (int k = model.fanout_start[d]; k < model.fanout_start[d + 1]; k++) consider(model.fanouts[k]);
        if (!stem)
            for (int i = first_injection; i < last_injection; i++) consider((*injections)[i].first);
        std::sort(frontier.begin(), frontier.end());
        frontier.erase(std::unique(frontier.begin(), frontier.end()), frontier.end());
        std::sort(frontier.begin(), frontier.end(),
                  [&](int a, int b) { return data.distance[a] != data.distance[b] ? data.distance[a] < data.distance[b] : a < b; });
        // A gate that the enumeration below cannot settle still gets a branch on some input in its
        // cone, so that an untestable verdict stays a proof.
        int fallback = -1;
        for (int gate : frontier) {
            if (data.distance[gate] >= UNREACHABLE || !x_path(gate)) continue;
            int start = model.fanin_start[gate], count = model.fanin_start[gate + 1] - start;
            Word good_in[64], faulty_in[64];
            auto& open = scratch.open;
            open.clear();
            for (int k = 0; k < count; k++) {
                int fanin = model.fanins[start + k];
                good_in[k] = word_of(scratch.good[fanin]);
                faulty_in[k] = word_of(scratch.faulty[fanin]);
                if (scratch.good[fanin] == VALUE_X && settable(fanin)) open.push_back(k);
            }
            if (!stem)
                for (int i = first_injection; i < last_injection; i++)
                    if ((*injections)[i].first == gate) faulty_in[(*injections)[i].second] = word_of(stuck);
            bool faulty_open = false;
            for (int k = 0; k < count; k++)
                if (scratch.faulty[model.fanins[start + k]] == VALUE_X && scratch.good[model.fanins[start + k]] != VALUE_X)
                    faulty_open = true;
            if (open.empty() || open.size() > 10) {
                if (fallback < 0) fallback = gate;
                continue;
            }
            const Program& program = model.programs[model.program[gate]];
            long cheapest = -1;
            unsigned chosen = 0;
            for (unsigned combo = 0; combo < (1u << open.size()); combo++) {
                Word g_in[64], f_in[64];
                std::copy(good_in, good_in + count, g_in);
                std::copy(faulty_in, faulty_in + count, f_in);
                long total = 0;
                for (size_t i = 0; i < open.size(); i++) {
                    int b = (combo >> i) & 1;
                    g_in[open[i]] = word_of(b);
                    if (scratch.faulty[model.fanins[start + open[i]]] == VALUE_X) f_in[open[i]] = word_of(b);
                    total += cost(model.fanins[start + open[i]], b);
                }
                uint8_t gv = scalar_of(run_program(program, g_in)), fv = scalar_of(run_program(program, f_in));
                if (gv <= 1 && fv <= 1 && gv != fv && (cheapest < 0 || total < cheapest)) {
                    cheapest = total;
                    chosen = combo;
                }
            }
            if (cheapest < 0) {
                if (faulty_open && fallback < 0) fallback = gate;
                continue;
            }
            long hardest = -1;
            for (size_t i = 0; i < open.size(); i++) {
                int b = (chosen >> i) & 1;
                long c = cost(model.fanins[start + open[i]], b);
                if (c > hardest) {
                    hardest = c;
                    node = model.fanins[start + open[i]];
                    value = b;
                }
            }
            return 0;
        }
        if (fallback >= 0) {
            node = fallback;
            value = 0;
            return 0;
        }
        // A frame whose site is still open can start a new fault effect, so the branch is not lost yet.
        for (int i = 0; i < site_total && site_total > 1; i++)
            if (scratch.good[sites[i]] == VALUE_X && model.kind[sites[i]] != NODE_CONST) {
                node = sites[i];
                value = 1 - stuck;
                return 0;
            }
        return -1;
    }

    PodemResult run(std::vector<uint8_t>& cube) {
        if (stem) {
            for (int i = 0; i < site_total; i++) set(sites[i], scratch.good[sites[i]], stuck);
            propagate();
        } else {
            for (int i = first_injection; i < last_injection; i++) push((*injections)[i].first);
            propagate();
        }
        struct Decision {
            int node;
            uint8_t value;
            bool flipped;
        };
        std::vector<Decision> decisions;
        int backtracks = 0;
        for (int steps = 0; steps < 200000; steps++) {
            int node = -1, value = 0;
            int verdict = objective(node, value);
            if (verdict == 1) {
                cube.assign(model.inputs.size(), VALUE_X);
                for (size_t i = 0; i < model.inputs.size(); i++) cube[i] = scratch.good[model.inputs[i]];
                return PODEM_TEST;
            }
            if (verdict == 0) {
                auto [input, level] = backtrace(node, value);
                if (input < 0) {
                    input = any_input(node);
                    level = 0;
                }
                if (input >= 0) {
                    decisions.push_back({input, (uint8_t)level, false});
                    assign(input, level);
                    continue;
                }
            }
            // backtrack
            while (!decisions.empty() && decisions.back().flipped) {
                assign(decisions.back().node, VALUE_X);
                decisions.pop_back();
            }
            if (decisions.empty()) return PODEM_UNTESTABLE;
            if (++backtracks > options.backtrack_limit) return PODEM_ABORT;
            Decision& last = decisions.back();
            last.value ^= 1;
            last.flipped = true;
            assign(last.node, last.value);
        }
        return PODEM_ABORT;
    }
};

}  // namespace

namespace {

void restore(PodemScratch& scratch, size_t mark) {
    while (scratch.journal.size() > mark) {
        auto [node, previous] = scratch.journal.back();
        scratch.journal.pop_back();
        scratch.good[node] = previous & 0xff;
        scratch.faulty[node] = previous >> 8;
    }
    for (int node : scratch.differing) scratch.differing_position[node] = -1;
    scratch.differing.clear();
    scratch.heap.clear();
}

}  // namespace

void podem_reset(const Model& model, const PodemStatic& data, PodemScratch& scratch) {
    if (scratch.ready) {
        restore(scratch, 0);
        return;
    }
    scratch.good.resize(model.size);
    for (int node = 0; node < model.size; node++) scratch.good[node] = scalar_of(data.base[node]);
    scratch.faulty = scratch.good;
    scratch.mark.assign(model.size, 0);
    scratch.stamp = 0;
    scratch.differing.clear();
    scratch.differing_position.assign(model.size, -1);
    scratch.heap.clear();
    scratch.journal.clear();
    scratch.ready = true;
}

void podem_fix(const Model& model, const PodemStatic& data, PodemScratch& scratch, const std::vector<uint8_t>& cube) {
    if (!scratch.ready) podem_reset(model, data, scratch);
    Fault none{-1, 0, false};
    PodemOptions options;
    Search search{model, data, none, options, scratch};
    search.injections = &model.injections;
    for (size_t i = 0; i < model.inputs.size(); i++) {
        int node = model.inputs[i];
        if (cube[i] <= 1 && scratch.good[node] == VALUE_X) search.set(node, cube[i], cube[i]);
    }
    search.propagate();
}

PodemResult podem(const Model& model, const PodemStatic& data, const Fault& fault, const PodemOptions& options,
                  PodemScratch& scratch, std::vector<uint8_t>& cube) {
    if (!scratch.ready) podem_reset(model, data, scratch);
    Search search{model, data, fault, options, scratch};
    search.site = model.site_value[fault.site];
    if (search.site < 0) return PODEM_UNTESTABLE;
    search.stem = model.site_stem[fault.site];
    search.stuck = fault.stuck;
    search.injections = &model.injections;
    search.first_injection = model.injection_start[fault.site];
    search.last_injection = model.injection_start[fault.site + 1];
    search.sites[0] = search.site;
    search.site_total = 1;
    if (!fault.transition && !model.frame_site_value.empty() && fault.site * model.frames < (int)model.frame_site_value.size()) {
        search.injections = &model.frame_injections;
        search.first_injection = model.frame_injection_start[fault.site];
        search.last_injection = model.frame_injection_start[fault.site + 1];
        search.site_total = 0;
        for (int frame = 0; frame < model.frames; frame++) {
            int node = model.frame_site_value[(size_t)fault.site * model.frames + frame];
            if (node >= 0) search.sites[search.site_total++] = node;
        }
        if (!search.site_total) return PODEM_UNTESTABLE;
        search.site = search.sites[search.site_total - 1];
    }
    if (fault.transition) {
        search.init = model.counterpart[search.site];
        if (search.init < 0) return PODEM_UNTESTABLE;
    }
    size_t mark = scratch.journal.size();
    if (search.site_total <= 1) {
        PodemResult result = search.run(cube);
        restore(scratch, mark);
        return result;
    }

    // One search per frame in which the fault can be activated, cheapest first, so that a dead
    // activation objective in one frame does not end the search.
    std::vector<std::pair<int, int>> order;
    for (int i = 0; i < search.site_total; i++) {
        int node = search.sites[i];
        if (model.kind[node] == NODE_CONST) continue;
        order.push_back({fault.stuck ? data.cost0[node] : data.cost1[node], -i});
    }
    std::sort(order.begin(), order.end());
    PodemResult result = PODEM_UNTESTABLE;
    for (auto [cost, negative] : order) {
        search.activate = -negative;
        PodemResult found = search.run(cube);
        restore(scratch, mark);
        if (found == PODEM_TEST) return found;
        if (found == PODEM_ABORT) result = PODEM_ABORT;
    }
    return result;
}
