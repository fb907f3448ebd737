// ---------------------------------------------------------------
// frame.h  single-frame models, parallel-pattern simulation, PODEM
// ---------------------------------------------------------------
#pragma once

#include <algorithm>
#include <cstdint>
#include <memory>
#include <vector>

#include "simulator.h"

namespace atpg {

// One frame of the scan test as a gate network of cell functions.
// Capture: the protocol's capture cycle, with chain flops loaded and their
// next states observed. Relaxed: every flop, latch and (optionally) SRAM
// output free, and every sequential input pin observed; it proves that a
// fault cannot be detected.
struct FrameOptions {
    enum Kind { Capture, Relaxed } kind = Capture;
    bool reset_pulse = false;          // capture: resets from the pattern, no clock edge
    bool test_mode_free = false;       // relaxed
    bool sram_free = false;            // relaxed: SRAM outputs free and inputs observed
};

struct FrameNode {
    enum Type : uint8_t { Gate, Input, Constant, Unknown } type = Gate;
    uint8_t input_count = 0;
    int first_input = 0;
    int level = 0;
    int constant = 0;
    const Function* function = nullptr;
};

struct FrameSite {
    int node = -1;
    int slot = -1;                     // input position, or -1 for the output
};

// What a controllable input of the frame stands for.
struct Control {
    enum Kind { Load, Port, Reset, Free } kind = Free;
    int chain = -1;
    int position = -1;
    int input = -1;                    // free input index, or 0 core and 1 axi for Reset
};

class Frame {
public:
    Frame(const Model& model, const FrameOptions& options);

    const Model& model;
    FrameOptions options;
    std::vector<FrameNode> nodes;      // level order
    std::vector<int> fanin;
    std::vector<std::vector<int>> fanout;
    std::vector<int> controls;         // Input nodes
    std::vector<Control> control_info;
    std::vector<int> control_of;       // per node, index into controls or -1
    std::vector<int> observed;
    std::vector<char> is_observed;
    std::vector<int> condition;        // observed capture node: its clock gate's enable node, or -1
    int levels = 0;

    std::vector<FrameSite> sites(const Fault& fault) const;

    // SCOAP-like costs for backtrace. Infinite marks a value that no input
    // can give; every finite cost saturates at Saturated, well below it.
    static constexpr int Infinite = 1 << 28;
    static constexpr int Saturated = 1 << 24;
    static long add(long a, long b) { return a >= Infinite || b >= Infinite ? Infinite : std::min<long>(a + b, Saturated); }
    std::vector<int> cost0, cost1;
    std::vector<int> observe_cost;     // cost of sensitizing a path to an observed node

private:
    std::vector<std::vector<std::pair<int, FrameSite>>> instance_sites_;
    std::vector<std::unique_ptr<Function>> own_functions_;
    friend class FrameBuilder;
};

// Fault-free values of up to 64 patterns, then fault propagation one fault
// at a time through its fanout (parallel-pattern single-fault propagation).
class PatternSimulator {
public:
    explicit PatternSimulator(const Frame& frame);

    // Values per control, bit p for pattern p; 'known' marks assigned bits.
    void simulate(const std::vector<Word>& ones, const std::vector<Word>& known);
    // Patterns (bits) that detect the fault.
    Word detect(const Fault& fault, Word patterns);
    const std::vector<Value>& good() const { return good_; }

private:
    const Frame& frame_;
    std::vector<Value> good_;
    std::vector<Value> faulty_;
    std::vector<uint32_t> stamp_;
    std::vector<uint8_t> site_mask_;
    std::vector<uint32_t> site_stamp_;
    std::vector<uint32_t> queued_;
    std::vector<std::vector<int>> buckets_;
    uint32_t epoch_ = 0;
};

// PODEM on a frame. A test is a set of control assignments; the search is
// exhaustive below the backtrack limit, so Untestable is a proof.
class Podem {
public:
    enum Result { Detected, Untestable, Aborted };

    explicit Podem(const Frame& frame);

    // fixed: control values that the search keeps (-1 free).
    Result run(const Fault& fault, const std::vector<int8_t>& fixed, int backtrack_limit);
    // The enable of the one clock gate in front of every observed node that
    // the fault reaches, or -1.
    int gate_condition(const Fault& fault);

    // Sets one node to a value with no fault present.
    Result justify(int node, int value, const std::vector<int8_t>& fixed, int backtrack_limit);
    const std::vector<int8_t>& assignment() const { return assignment_; }
    int backtracks() const { return backtracks_; }

private:
    struct Decision {
        int control;
        bool flipped;
    };

    void sync(const std::vector<int8_t>& fixed);
    void install(const Fault& fault);
    void uninstall();
    void assign(int control, int value);
    void imply(const std::vector<int>& starts);
    void evaluate(int node, uint8_t& good, uint8_t& faulty) const;
    bool detected() const;
    bool objective(int& node, int& value);
    bool backtrace(int node, int value, int& control, int& control_value);
    bool x_path(int node);

    const Frame& frame_;
    std::vector<uint8_t> good_, faulty_;         // 0, 1, 2 for X
    std::vector<int8_t> assignment_;
    std::vector<FrameSite> sites_;
    int mandatory_ = -1;                        // a gate enable that every observation needs
    std::vector<uint32_t> cone_stamp_;
    uint32_t cone_epoch_ = 0;
    std::vector<uint8_t> site_mask_;            // per node: bit k forces input k, bit 7 the output
    std::vector<int> site_nodes_;
    std::vector<uint32_t> queued_;
    std::vector<uint32_t> path_stamp_;
    std::vector<std::vector<int>> buckets_;
    std::vector<int> d_nodes_;
    std::vector<int> touched_;
    uint32_t epoch_ = 0;
    uint32_t path_epoch_ = 0;
    int stuck_ = 0;
    int backtracks_ = 0;
};

}  // namespace atpg
