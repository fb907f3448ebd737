// ---------------------------------------------------------------
// simulator.h  three-valued bit-parallel sequential simulation
// ---------------------------------------------------------------
#pragma once

#include <cstdint>
#include <functional>
#include <string>
#include <vector>

#include "netlist.h"

namespace atpg {

// Each bit of a word is one machine. lo marks machines where the value is
// known 0, hi where it is known 1; neither is X.
using Word = uint64_t;
constexpr int Lanes = 64;
constexpr Word AllLanes = ~Word(0);

struct Value {
    Word lo = 0;
    Word hi = 0;
};

inline Value merge(Value a, Value b) { return {a.lo & b.lo, a.hi & b.hi}; }
inline Value invert(Value a) { return {a.hi, a.lo}; }
inline Value uniform(int value) {
    if (value == 0) return {AllLanes, 0};
    if (value == 1) return {0, AllLanes};
    return {0, 0};
}
// Exact mux: a where select is 0, b where 1.
inline Value mux(Value select, Value a, Value b) {
    return {(select.lo & a.lo) | (select.hi & b.lo) | (a.lo & b.lo), (select.lo & a.hi) | (select.hi & b.hi) | (a.hi & b.hi)};
}

// Exact three-valued evaluation of a cell function.
inline Value evaluate_function(const Function& function, const Value* in) {
    const int n = function.inputs;
    Value out;
    switch (function.kernel) {
        case KernelAnd: {
            out = {0, AllLanes};
            for (int k = 0; k < n; ++k) {
                Value x = (function.invert_inputs >> k & 1) ? invert(in[k]) : in[k];
                out.lo |= x.lo;
                out.hi &= x.hi;
            }
            break;
        }
        case KernelOr: {
            out = {AllLanes, 0};
            for (int k = 0; k < n; ++k) {
                Value x = (function.invert_inputs >> k & 1) ? invert(in[k]) : in[k];
                out.lo &= x.lo;
                out.hi |= x.hi;
            }
            break;
        }
        case KernelXor:
            out = {(in[0].lo & in[1].lo) | (in[0].hi & in[1].hi), (in[0].lo & in[1].hi) | (in[0].hi & in[1].lo)};
            break;
        case KernelAo21:
            out = {(in[0].lo | in[1].lo) & in[2].lo, (in[0].hi & in[1].hi) | in[2].hi};
            break;
        case KernelOa21:
            out = {(in[0].lo & in[1].lo) | in[2].lo, (in[0].hi | in[1].hi) & in[2].hi};
            break;
        case KernelAo22:
            out = {(in[0].lo | in[1].lo) & (in[2].lo | in[3].lo), (in[0].hi & in[1].hi) | (in[2].hi & in[3].hi)};
            break;
        case KernelAo221:
            out = {(in[0].lo | in[1].lo) & (in[2].lo | in[3].lo) & in[4].lo, (in[0].hi & in[1].hi) | (in[2].hi & in[3].hi) | in[4].hi};
            break;
        case KernelMux2:
            out = mux(in[2], in[0], in[1]);
            break;
        default: {
            Word hi = 0;
            for (const Cube& cube : function.on) {
                Word term = AllLanes;
                for (int k = 0; k < n; ++k) {
                    if (cube.pos >> k & 1) term &= in[k].hi;
                    if (cube.neg >> k & 1) term &= in[k].lo;
                }
                hi |= term;
            }
            Word lo = 0;
            for (const Cube& cube : function.off) {
                Word term = AllLanes;
                for (int k = 0; k < n; ++k) {
                    if (cube.pos >> k & 1) term &= in[k].hi;
                    if (cube.neg >> k & 1) term &= in[k].lo;
                }
                lo |= term;
            }
            return {lo, hi};
        }
    }
    if (function.invert_output) out = invert(out);
    return out;
}

// Exact evaluation from the prime implicants alone, for checking kernels.
inline Value evaluate_cubes(const Function& function, const Value* in) {
    Function plain = function;
    plain.kernel = KernelCubes;
    return evaluate_function(plain, in);
}

struct Fault {
    int instance = -1;
    int pin = -1;
    int value = 0;
};

// Evaluation unit: one output of a combinational cell, or a clock gate.
struct Node {
    int instance = -1;
    int output_pin = -1;
    int output_net = -1;
    int first_input = 0;
    int input_count = 0;
    int function = -1;        // index into Model::functions, -1 for a clock gate
    int gate = -1;            // clock gate index
    int level = 0;
    uint8_t kernel = 0;
    uint8_t invert_inputs = 0;
    uint8_t invert_output = 0;
};

struct FlopInfo {
    int instance = -1;
    int d = -1, scd = -1, sce = -1, clk = -1, reset = -1, q = -1, qn = -1;
    int clk_saved = -1;       // slot of the clock net's phase-one value
    int chain = -1;
    int position = -1;
};

struct MacroPort {
    int clk = -1, men = -1, wen = -1, ren = -1, bist_clk = -1, bist_en = -1, bist_men = -1, bist_wen = -1, bist_ren = -1;
    int clk_saved = -1, bist_clk_saved = -1;
    std::vector<int> addr, din, bm, dout, bist_addr, bist_din, bist_bm;
};

struct MacroInfo {
    int instance = -1;
    int words = 0;
    int bits = 0;
    std::vector<MacroPort> ports;
};

class Model {
public:
    Model(const Design& design, const std::vector<Chain>& chains);

    const Design& design;
    const std::vector<Chain>& chains;

    std::vector<Node> nodes;              // level order
    std::vector<int> node_inputs;
    std::vector<const Function*> functions;
    std::vector<FlopInfo> flops;
    std::vector<int> gate_nodes;          // node of each clock gate
    std::vector<MacroInfo> macros;
    std::vector<int> clock_nodes;         // nodes in the fanout of the clock ports
    std::vector<int> saved_nets;          // nets whose phase-one values are kept
    std::vector<int> instance_flop;       // per instance, -1 if none
    std::vector<std::vector<int>> instance_nodes;
    std::vector<int> constant_nets;
    std::vector<int> reset_nets;          // distinct RESET_B nets
    std::vector<std::vector<int>> reset_flops;
    int clk_core = -1, clk_axi = -1, scan_en = -1, test_mode = -1, rst_core = -1, rst_axi = -1;
    std::vector<int> scan_in, scan_out;
    std::vector<int> free_inputs;         // input bits that a pattern sets
    std::vector<std::string> free_input_names;
    std::vector<int> outputs;             // every output bit
    std::vector<std::string> output_names;
    int shift_length = 0;

    // Nodes needed during shift when no fault of a group reaches a scan
    // enable pin: everything but the cones of chain flops' D pins.
    std::vector<char> shift_needed;
    std::vector<std::vector<int>> net_fanout_nodes;
    std::vector<int> net_driver_node;
};

struct Pattern {
    enum Kind { Clock, Reset } kind = Clock;
    int rst_core = 1;                     // for reset patterns
    int rst_axi = 1;
    std::vector<std::vector<uint8_t>> load;   // per chain, per flop, state value
    std::vector<uint8_t> inputs;          // per free input
};

// Values that the fault-free machine shows at every strobe.
struct Expected {
    std::vector<std::vector<std::string>> unload;   // per pattern, per chain, L characters
    std::vector<std::string> outputs;               // per pattern, capture cycle
};

struct Detection {
    int pattern = -1;
    int cycle = -1;                        // shift cycle of the unload, or -1 for capture
    int net = -1;
};

// The wrapper rules can be switched off one at a time, only so that the
// self-test can show that it notices.
struct WrapperRules {
    bool collision = true;
    bool unknown_write = true;
};
extern WrapperRules wrapper_rules;

class Machine {
public:
    explicit Machine(const Model& model);

    // Lane 0 is the fault-free machine; faults go to lanes 1 to 63.
    void set_faults(const std::vector<Fault>& faults);

    // Runs the whole sequence from the reset pulse.
    void run(const std::vector<Pattern>& patterns, Expected* expected, std::vector<Detection>* detections);

    // The same sequence in steps: the reset pulse, then per pattern the
    // shift that loads it (and unloads the one before) and its capture.
    void begin();
    void shift(const Pattern* load, int unloaded, Expected* expected, std::vector<Detection>* detections);
    void capture_cycle(const Pattern& pattern, int index, Expected* expected, std::vector<Detection>* detections);
    void copy_lane(const Machine& other, int from, int to);
    void load_constants();
    Word detected() const { return detected_; }


    // Per cycle: input bits in port order, the clock flag and every output
    // bit of the fault-free machine before the edge.
    std::vector<std::string>* trace = nullptr;

private:
    struct Force {
        int slot;          // input position, or -1 for the output
        Word mask;
        int value;
    };
    struct FlopForce {
        int role;
        Word mask;
        int value;
    };

    void evaluate(bool shift);
    void evaluate_nodes(const std::vector<int>& list);
    void evaluate_node(int index);
    void set_flop_outputs();
    bool apply_resets();
    void phase_two(bool core, bool axi);
    void capture();
    void capture_macro(int index);
    void strobe(int net, int pattern, int cycle, char* record, std::vector<Detection>* detections);
    Value flop_pin(int flop, int role, Value value) const;
    void apply_inputs(int scan_en, int rst_core, int rst_axi, const std::vector<uint8_t>* inputs);
    void record(bool clock);

    const Model& model_;
    std::vector<Value> values_;
    std::vector<Value> saved_;
    std::vector<Value> flop_state_;
    std::vector<Value> gate_state_;
    struct MacroState {
        std::vector<Value> array;          // word * bits + bit
        std::vector<std::vector<Value>> dout;
        Word all_unknown = AllLanes;
    };
    std::vector<MacroState> macro_state_;

    std::vector<int> node_force_begin_;
    std::vector<Force> node_forces_;
    std::vector<std::vector<FlopForce>> flop_forces_;
    std::vector<int> forced_flops_;
    std::vector<int> shift_list_;
    std::vector<int> full_list_;
    std::vector<int> clock_list_;
    Word detected_ = 0;
    Word active_ = 1;
};

}  // namespace atpg
