// ---------------------------------------------------------------
// frame.cpp  single-frame models, parallel-pattern simulation, PODEM
// ---------------------------------------------------------------
#include "frame.h"

#include <algorithm>
#include <map>

namespace atpg {

// ---------------------------------------------------------------
// Frame construction
// ---------------------------------------------------------------
class FrameBuilder {
public:
    FrameBuilder(Frame& frame, const Model& model) : frame_(frame), model_(model) {
        net1_.assign(model.design.nets.size(), -1);
        net2_.assign(model.design.nets.size(), -1);
        buffer_ = function("A", {"A"});
        and2_ = function("A*B", {"A", "B"});
        nand2_ = function("!(A*B)", {"A", "B"});
        and_not_ = function("!A*B", {"A", "B"});
        or2_ = function("A+B", {"A", "B"});
        mux2_ = function("(!S*A0)+(S*A1)", {"A0", "A1", "S"});
    }

    void build();

private:
    struct Ref {
        int node = -1;
        int net = -1;
        bool phase2 = false;
    };

    const Function* function(const std::string& expression, const std::vector<std::string>& inputs) {
        frame_.own_functions_.push_back(std::make_unique<Function>(compile_function(expression, inputs)));
        return frame_.own_functions_.back().get();
    }

    int add(FrameNode::Type type, const Function* fn, std::vector<Ref> inputs, int constant = 0) {
        FrameNode node;
        node.type = type;
        node.function = fn;
        node.constant = constant;
        node.input_count = static_cast<uint8_t>(inputs.size());
        nodes_.push_back(node);
        pending_.push_back(std::move(inputs));
        return static_cast<int>(nodes_.size()) - 1;
    }
    int input(Control control) {
        int node = add(FrameNode::Input, nullptr, {});
        inputs_.push_back({node, control});
        return node;
    }
    int constant(int value) { return add(FrameNode::Constant, nullptr, {}, value); }
    int unknown() { return add(FrameNode::Unknown, nullptr, {}); }
    static Ref node_ref(int node) { return Ref{node, -1, false}; }
    static Ref net_ref(int net, bool phase2 = false) { return Ref{-1, net, phase2}; }
    void site(int instance, int pin, int node, int slot) { sites_[instance].push_back({pin, FrameSite{node, slot}}); }
    int pin(const Instance& inst, const char* name) const { return inst.type->pin_index(name); }

    void finish();

    Frame& frame_;
    const Model& model_;
    std::vector<FrameNode> nodes_;
    std::vector<std::vector<Ref>> pending_;
    std::vector<std::pair<int, Control>> inputs_;
    std::vector<int> observed_;
    std::vector<int> net1_, net2_;
    std::map<int, std::vector<std::pair<int, FrameSite>>> sites_;
    std::map<int, int> latch_phase1_;
    std::map<int, int> capture_of_, enable_of_, conditions_;
    const Function *buffer_, *and2_, *nand2_, *and_not_, *or2_, *mux2_;
};

void FrameBuilder::build() {
    const Model& m = model_;
    const Design& design = m.design;
    const FrameOptions& options = frame_.options;
    const bool capture = options.kind == FrameOptions::Capture;
    const bool edge = capture && !options.reset_pulse;

    // Ports
    for (int net : m.constant_nets) net1_[net] = constant(design.nets[net].constant);
    for (size_t i = 0; i < m.free_inputs.size(); ++i) {
        Control control;
        control.kind = Control::Port;
        control.input = static_cast<int>(i);
        net1_[m.free_inputs[i]] = input(control);
    }
    if (capture) {
        net1_[m.scan_en] = constant(0);
        net1_[m.test_mode] = constant(1);
        for (int reset = 0; reset < 2; ++reset) {
            int net = reset ? m.rst_axi : m.rst_core;
            Control control;
            control.kind = Control::Reset;
            control.input = reset;
            net1_[net] = options.reset_pulse ? input(control) : constant(1);
        }
        for (int clock : {m.clk_core, m.clk_axi}) {
            net1_[clock] = constant(0);
            if (edge) net2_[clock] = constant(1);
        }
        for (int net : m.scan_in) net1_[net] = constant(0);
    } else {
        for (int net : {m.scan_en, m.rst_core, m.rst_axi, m.clk_core, m.clk_axi}) net1_[net] = input(Control{});
        for (int net : m.scan_in) net1_[net] = input(Control{});
        net1_[m.test_mode] = options.test_mode_free ? input(Control{}) : constant(1);
    }
    for (const MacroInfo& macro : m.macros)
        for (const MacroPort& port : macro.ports)
            for (int net : port.dout)
                if (net >= 0) net1_[net] = (!capture && options.sram_free) ? input(Control{}) : unknown();

    // Flops
    for (const FlopInfo& flop : m.flops) {
        const Instance& inst = design.instances[flop.instance];
        int state;
        if (flop.chain >= 0 || !capture) {
            Control control;
            control.kind = Control::Load;
            control.chain = flop.chain;
            control.position = flop.position;
            state = input(control);
        } else {
            state = unknown();
        }
        int reset_pin = pin(inst, "RESET_B");
        if (flop.q >= 0) {
            int q = add(FrameNode::Gate, and2_, {node_ref(state), net_ref(flop.reset)});
            net1_[flop.q] = q;
            site(flop.instance, pin(inst, "Q"), q, -1);
            site(flop.instance, reset_pin, q, 1);
        }
        if (flop.qn >= 0) {
            int qn = add(FrameNode::Gate, nand2_, {node_ref(state), net_ref(flop.reset)});
            net1_[flop.qn] = qn;
            site(flop.instance, pin(inst, "Q_N"), qn, -1);
            site(flop.instance, reset_pin, qn, 1);
        }
        if (capture && flop.chain >= 0) {
            int clock_edge = add(FrameNode::Gate, and_not_, {net_ref(flop.clk), net_ref(flop.clk, true)});
            int data = add(FrameNode::Gate, mux2_, {net_ref(flop.d), net_ref(flop.scd), net_ref(flop.sce)});
            int select = add(FrameNode::Gate, mux2_, {node_ref(state), node_ref(data), node_ref(clock_edge)});
            int next = add(FrameNode::Gate, and2_, {node_ref(select), net_ref(flop.reset, true)});
            observed_.push_back(next);
            capture_of_[flop.instance] = next;
            site(flop.instance, pin(inst, "D"), data, 0);
            site(flop.instance, pin(inst, "SCD"), data, 1);
            site(flop.instance, pin(inst, "SCE"), data, 2);
            site(flop.instance, pin(inst, "CLK"), clock_edge, 0);
            site(flop.instance, pin(inst, "CLK"), clock_edge, 1);
            site(flop.instance, reset_pin, next, 1);
        } else if (!capture) {
            for (const char* name : {"D", "SCD", "SCE", "CLK", "RESET_B"}) {
                int p = pin(inst, name);
                int observe = add(FrameNode::Gate, buffer_, {net_ref(inst.net(p))});
                observed_.push_back(observe);
                site(flop.instance, p, observe, 0);
            }
        }
    }

    // Cells in level order
    std::vector<char> in_cone(m.nodes.size(), 0);
    for (int node : m.clock_nodes) in_cone[node] = 1;
    for (size_t n = 0; n < m.nodes.size(); ++n) {
        const Node& node = m.nodes[n];
        const Instance& inst = design.instances[node.instance];
        std::vector<int> nets(m.node_inputs.begin() + node.first_input, m.node_inputs.begin() + node.first_input + node.input_count);
        for (int phase = 0; phase < (edge && in_cone[n] ? 2 : 1); ++phase) {
            bool second = phase == 1;
            if (node.gate < 0) {
                std::vector<Ref> refs;
                for (int net : nets) refs.push_back(net_ref(net, second));
                int gate = add(FrameNode::Gate, m.functions[node.function], refs);
                (second ? net2_ : net1_)[node.output_net] = gate;
                const CellType& type = *inst.type;
                for (size_t k = 0; k < type.inputs.size(); ++k) site(node.instance, type.inputs[k], gate, static_cast<int>(k));
                site(node.instance, node.output_pin, gate, -1);
                continue;
            }
            int clk = pin(inst, "CLK"), gate_pin = pin(inst, "GATE"), sce = pin(inst, "SCE");
            if (!capture) {
                int latch = input(Control{});
                int gclk = add(FrameNode::Gate, and2_, {net_ref(nets[0]), node_ref(latch)});
                net1_[node.output_net] = gclk;
                site(node.instance, node.output_pin, gclk, -1);
                site(node.instance, clk, gclk, 0);
                int p[3] = {clk, gate_pin, sce};
                for (int k = 0; k < 3; ++k) {
                    int observe = add(FrameNode::Gate, buffer_, {net_ref(nets[k])});
                    observed_.push_back(observe);
                    site(node.instance, p[k], observe, 0);
                }
                continue;
            }
            // Latch open while CLK is low; its held value before the frame is unknown.
            int enable = add(FrameNode::Gate, or2_, {net_ref(nets[1], second), net_ref(nets[2], second)});
            Ref held = second ? node_ref(latch_phase1_.at(node.instance)) : node_ref(unknown());
            int latch = add(FrameNode::Gate, mux2_, {node_ref(enable), held, net_ref(nets[0], second)});
            int gclk = add(FrameNode::Gate, and2_, {net_ref(nets[0], second), node_ref(latch)});
            (second ? net2_ : net1_)[node.output_net] = gclk;
            site(node.instance, gate_pin, enable, 0);
            site(node.instance, sce, enable, 1);
            site(node.instance, clk, latch, 2);
            site(node.instance, clk, gclk, 0);
            site(node.instance, node.output_pin, gclk, -1);
            if (!second) {
                latch_phase1_[node.instance] = latch;
                enable_of_[node.instance] = enable;
            }
        }
    }

    // The clock gate in front of each captured flop
    for (auto& [instance, next] : capture_of_) {
        const Instance& inst = design.instances[instance];
        int net = inst.net(pin(inst, "CLK"));
        int gate = -1;
        for (int steps = 0; steps < 1000 && net >= 0; ++steps) {
            const Net& n = design.nets[net];
            if (n.driver.instance < 0) break;
            const Instance& driver = design.instances[n.driver.instance];
            if (driver.type->kind == CellKind::ClockGate) { gate = n.driver.instance; break; }
            if (driver.type->kind != CellKind::Combinational || driver.type->inputs.size() != 1) break;
            net = driver.net(driver.type->inputs[0]);
        }
        conditions_[next] = gate >= 0 && enable_of_.count(gate) ? enable_of_[gate] : -1;
    }

    // Observation
    for (int net : m.outputs) observed_.push_back(-2 - net);
    if (!capture && options.sram_free)
        for (const MacroInfo& macro : m.macros)
            for (const MacroPort& port : macro.ports) {
                std::vector<int> nets = {port.clk, port.men, port.wen, port.ren, port.bist_clk, port.bist_en, port.bist_men, port.bist_wen, port.bist_ren};
                for (const auto* list : {&port.addr, &port.din, &port.bm, &port.bist_addr, &port.bist_din, &port.bist_bm})
                    nets.insert(nets.end(), list->begin(), list->end());
                for (int net : nets) observed_.push_back(add(FrameNode::Gate, buffer_, {net_ref(net)}));
            }
    finish();
}

void FrameBuilder::finish() {
    // Resolve net references
    auto resolve = [&](const Ref& ref) {
        if (ref.node >= 0) return ref.node;
        int node = ref.phase2 && net2_[ref.net] >= 0 ? net2_[ref.net] : net1_[ref.net];
        if (node < 0) throw Error("frame: net " + model_.design.nets[ref.net].name + " has no driver in the frame");
        return node;
    };
    const int count = static_cast<int>(nodes_.size());
    std::vector<std::vector<int>> fanin(count);
    for (int n = 0; n < count; ++n)
        for (const Ref& ref : pending_[n]) fanin[n].push_back(resolve(ref));
    for (int& node : observed_)
        if (node <= -2) node = resolve(net_ref(-2 - node));

    // Levels
    std::vector<int> level(count, 0), pending(count, 0), order;
    std::vector<std::vector<int>> users(count);
    for (int n = 0; n < count; ++n)
        for (int in : fanin[n]) {
            users[in].push_back(n);
            ++pending[n];
        }
    for (int n = 0; n < count; ++n)
        if (!pending[n]) order.push_back(n);
    for (size_t k = 0; k < order.size(); ++k)
        for (int user : users[order[k]]) {
            level[user] = std::max(level[user], level[order[k]] + 1);
            if (--pending[user] == 0) order.push_back(user);
        }
    if (static_cast<int>(order.size()) != count) throw Error("frame: combinational loop");
    std::stable_sort(order.begin(), order.end(), [&](int a, int b) { return level[a] < level[b]; });
    std::vector<int> position(count);
    for (int k = 0; k < count; ++k) position[order[k]] = k;

    Frame& f = frame_;
    f.nodes.resize(count);
    f.fanout.assign(count, {});
    f.control_of.assign(count, -1);
    for (int k = 0; k < count; ++k) {
        int old = order[k];
        FrameNode node = nodes_[old];
        node.level = level[old];
        node.first_input = static_cast<int>(f.fanin.size());
        node.input_count = static_cast<uint8_t>(fanin[old].size());
        for (int in : fanin[old]) {
            f.fanin.push_back(position[in]);
            f.fanout[position[in]].push_back(k);
        }
        f.nodes[k] = node;
        f.levels = std::max(f.levels, node.level + 1);
    }
    for (auto& [node, control] : inputs_) {
        f.control_of[position[node]] = static_cast<int>(f.controls.size());
        f.controls.push_back(position[node]);
        f.control_info.push_back(control);
    }
    f.condition.assign(count, -1);
    for (auto& [node, enable] : conditions_) f.condition[position[node]] = enable >= 0 ? position[enable] : -1;
    f.is_observed.assign(count, 0);
    for (int node : observed_) {
        int k = position[node];
        if (!f.is_observed[k]) f.observed.push_back(k);
        f.is_observed[k] = 1;
    }
    f.instance_sites_.assign(model_.design.instances.size(), {});
    for (auto& [instance, list] : sites_)
        for (auto& [pin, where] : list) f.instance_sites_[instance].push_back({pin, FrameSite{position[where.node], where.slot}});

    // Controllability and distance to observation
    f.cost0.assign(count, Frame::Infinite);
    f.cost1.assign(count, Frame::Infinite);
    for (int k = 0; k < count; ++k) {
        const FrameNode& node = f.nodes[k];
        if (node.type == FrameNode::Input) {
            f.cost0[k] = f.cost1[k] = 1;
        } else if (node.type == FrameNode::Constant) {
            (node.constant ? f.cost1[k] : f.cost0[k]) = 0;
        } else if (node.type == FrameNode::Gate) {
            for (int value = 0; value < 2; ++value) {
                const std::vector<Cube>& cubes = value ? node.function->on : node.function->off;
                long best = Frame::Infinite;
                for (const Cube& cube : cubes) {
                    long sum = 0;
                    for (int i = 0; i < node.input_count; ++i) {
                        int in = f.fanin[node.first_input + i];
                        if (cube.pos >> i & 1) sum = Frame::add(sum, f.cost1[in]);
                        if (cube.neg >> i & 1) sum = Frame::add(sum, f.cost0[in]);
                    }
                    best = std::min(best, sum);
                }
                (value ? f.cost1[k] : f.cost0[k]) = static_cast<int>(Frame::add(best, 1));
            }
        }
    }
    f.observe_cost.assign(count, Frame::Infinite);
    for (int node : f.observed) f.observe_cost[node] = 0;
    for (int k = count - 1; k >= 0; --k) {
        const FrameNode& node = f.nodes[k];
        if (node.type != FrameNode::Gate || f.observe_cost[k] >= Frame::Infinite) continue;
        for (int i = 0; i < node.input_count; ++i) {
            // Cheapest prime of either polarity that holds input i and the
            // other inputs at values that make the output follow it
            long best = Frame::Infinite;
            for (const auto* cubes : {&node.function->on, &node.function->off})
                for (const Cube& cube : *cubes) {
                    if (!((cube.pos | cube.neg) >> i & 1)) continue;
                    long sum = 0;
                    for (int j = 0; j < node.input_count; ++j) {
                        if (j == i) continue;
                        int in = f.fanin[node.first_input + j];
                        if (cube.pos >> j & 1) sum = Frame::add(sum, f.cost1[in]);
                        if (cube.neg >> j & 1) sum = Frame::add(sum, f.cost0[in]);
                    }
                    best = std::min(best, sum);
                }
            long total = Frame::add(Frame::add(best, f.observe_cost[k]), 1);
            int in = f.fanin[node.first_input + i];
            if (total < f.observe_cost[in]) f.observe_cost[in] = static_cast<int>(total);
        }
    }
}

Frame::Frame(const Model& model_in, const FrameOptions& options_in) : model(model_in), options(options_in) {
    FrameBuilder builder(*this, model);
    builder.build();
}

std::vector<FrameSite> Frame::sites(const Fault& fault) const {
    std::vector<FrameSite> list;
    for (auto& [pin, where] : instance_sites_[fault.instance])
        if (pin == fault.pin) list.push_back(where);
    return list;
}

// ---------------------------------------------------------------
// Parallel-pattern simulation
// ---------------------------------------------------------------
PatternSimulator::PatternSimulator(const Frame& frame) : frame_(frame) {
    size_t count = frame.nodes.size();
    good_.assign(count, Value{});
    faulty_.assign(count, Value{});
    stamp_.assign(count, 0);
    queued_.assign(count, 0);
    site_mask_.assign(count, 0);
    site_stamp_.assign(count, 0);
    buckets_.assign(frame.levels, {});
}

void PatternSimulator::simulate(const std::vector<Word>& ones, const std::vector<Word>& known) {
    const Frame& f = frame_;
    for (size_t k = 0; k < f.nodes.size(); ++k) {
        const FrameNode& node = f.nodes[k];
        switch (node.type) {
            case FrameNode::Input: {
                int control = f.control_of[k];
                good_[k] = {known[control] & ~ones[control], known[control] & ones[control]};
                break;
            }
            case FrameNode::Constant: good_[k] = uniform(node.constant); break;
            case FrameNode::Unknown: good_[k] = Value{}; break;
            case FrameNode::Gate: {
                Value in[8];
                for (int i = 0; i < node.input_count; ++i) in[i] = good_[f.fanin[node.first_input + i]];
                good_[k] = evaluate_function(*node.function, in);
                break;
            }
        }
    }
}

Word PatternSimulator::detect(const Fault& fault, Word patterns) {
    const Frame& f = frame_;
    ++epoch_;
    if (epoch_ == 0) {
        std::fill(stamp_.begin(), stamp_.end(), 0);
        std::fill(queued_.begin(), queued_.end(), 0);
        std::fill(site_stamp_.begin(), site_stamp_.end(), 0);
        epoch_ = 1;
    }
    std::vector<FrameSite> sites = f.sites(fault);
    if (sites.empty()) return 0;
    int lowest = f.levels, highest = 0;
    for (const FrameSite& site : sites) {
        if (site_stamp_[site.node] != epoch_) {
            site_stamp_[site.node] = epoch_;
            site_mask_[site.node] = 0;
        }
        site_mask_[site.node] |= site.slot < 0 ? 0x80 : 1 << site.slot;
        if (queued_[site.node] != epoch_) {
            queued_[site.node] = epoch_;
            int level = f.nodes[site.node].level;
            buckets_[level].push_back(site.node);
            lowest = std::min(lowest, level);
            highest = std::max(highest, level);
        }
    }
    const Value stuck = uniform(fault.value);
    Word found = 0;
    for (int level = lowest; level <= highest && level < f.levels; ++level) {
        std::vector<int>& bucket = buckets_[level];
        for (size_t b = 0; b < bucket.size(); ++b) {
            int k = bucket[b];
            const FrameNode& node = f.nodes[k];
            Value out;
            uint8_t mask = site_stamp_[k] == epoch_ ? site_mask_[k] : 0;
            if (mask & 0x80) {
                out = stuck;
            } else {
                Value in[8];
                for (int i = 0; i < node.input_count; ++i) {
                    int source = f.fanin[node.first_input + i];
                    in[i] = stamp_[source] == epoch_ ? faulty_[source] : good_[source];
                    if (mask >> i & 1) in[i] = stuck;
                }
                out = node.type == FrameNode::Gate ? evaluate_function(*node.function, in) : good_[k];
            }
            if (out.lo == good_[k].lo && out.hi == good_[k].hi) continue;
            faulty_[k] = out;
            stamp_[k] = epoch_;
            if (f.is_observed[k]) found |= (good_[k].lo & out.hi) | (good_[k].hi & out.lo);
            for (int user : f.fanout[k])
                if (queued_[user] != epoch_) {
                    queued_[user] = epoch_;
                    int next = f.nodes[user].level;
                    buckets_[next].push_back(user);
                    if (next > highest) highest = next;
                }
        }
        bucket.clear();
    }
    return found & patterns;
}

// ---------------------------------------------------------------
// PODEM
// ---------------------------------------------------------------
namespace {

inline uint8_t lane_value(Value value) { return (value.lo & 1) ? 0 : (value.hi & 1) ? 1 : 2; }
inline Value scalar(uint8_t value) { return value == 0 ? Value{1, 0} : value == 1 ? Value{0, 1} : Value{0, 0}; }
inline bool is_d(uint8_t good, uint8_t faulty) { return good != 2 && faulty != 2 && good != faulty; }

}  // namespace

Podem::Podem(const Frame& frame) : frame_(frame) {
    size_t count = frame.nodes.size();
    good_.assign(count, 2);
    faulty_.assign(count, 2);
    assignment_.assign(frame.controls.size(), 2);
    site_mask_.assign(count, 0);
    queued_.assign(count, 0);
    path_stamp_.assign(count, 0);
    buckets_.assign(frame.levels, {});
    // Full evaluation with every control unknown
    for (size_t k = 0; k < count; ++k) {
        uint8_t g, f;
        evaluate(static_cast<int>(k), g, f);
        good_[k] = g;
        faulty_[k] = f;
    }
}

void Podem::evaluate(int k, uint8_t& good, uint8_t& faulty) const {
    const Frame& f = frame_;
    const FrameNode& node = f.nodes[k];
    switch (node.type) {
        case FrameNode::Input: good = faulty = static_cast<uint8_t>(assignment_[f.control_of[k]]); break;
        case FrameNode::Constant: good = faulty = static_cast<uint8_t>(node.constant); break;
        case FrameNode::Unknown: good = faulty = 2; break;
        case FrameNode::Gate: {
            Value in_good[8], in_faulty[8];
            uint8_t mask = site_mask_[k];
            for (int i = 0; i < node.input_count; ++i) {
                int source = f.fanin[node.first_input + i];
                in_good[i] = scalar(good_[source]);
                in_faulty[i] = (mask >> i & 1) ? scalar(static_cast<uint8_t>(stuck_)) : scalar(faulty_[source]);
            }
            good = lane_value(evaluate_function(*node.function, in_good));
            faulty = lane_value(evaluate_function(*node.function, in_faulty));
            break;
        }
    }
    if (site_mask_[k] & 0x80) faulty = static_cast<uint8_t>(stuck_);
}

void Podem::imply(const std::vector<int>& starts) {
    const Frame& f = frame_;
    ++epoch_;
    if (epoch_ == 0) {
        std::fill(queued_.begin(), queued_.end(), 0);
        epoch_ = 1;
    }
    int lowest = f.levels, highest = -1;
    for (int k : starts) {
        if (queued_[k] == epoch_) continue;
        queued_[k] = epoch_;
        int level = f.nodes[k].level;
        buckets_[level].push_back(k);
        lowest = std::min(lowest, level);
        highest = std::max(highest, level);
    }
    for (int level = lowest; level <= highest; ++level) {
        std::vector<int>& bucket = buckets_[level];
        for (size_t b = 0; b < bucket.size(); ++b) {
            int k = bucket[b];
            uint8_t g, fv;
            evaluate(k, g, fv);
            if (g == good_[k] && fv == faulty_[k]) continue;
            good_[k] = g;
            faulty_[k] = fv;
            if (is_d(g, fv)) d_nodes_.push_back(k);
            for (int user : f.fanout[k])
                if (queued_[user] != epoch_) {
                    queued_[user] = epoch_;
                    int next = f.nodes[user].level;
                    buckets_[next].push_back(user);
                    highest = std::max(highest, next);
                }
        }
        bucket.clear();
    }
}

void Podem::assign(int control, int value) {
    assignment_[control] = static_cast<int8_t>(value);
    imply({frame_.controls[control]});
}

void Podem::sync(const std::vector<int8_t>& fixed) {
    std::vector<int> starts;
    for (size_t c = 0; c < assignment_.size(); ++c) {
        int8_t want = fixed.empty() || fixed[c] < 0 ? 2 : fixed[c];
        if (assignment_[c] != want) {
            assignment_[c] = want;
            starts.push_back(frame_.controls[c]);
        }
    }
    if (!starts.empty()) imply(starts);
}

void Podem::install(const Fault& fault) {
    sites_ = frame_.sites(fault);
    stuck_ = fault.value;
    site_nodes_.clear();
    for (const FrameSite& site : sites_) {
        if (!site_mask_[site.node]) site_nodes_.push_back(site.node);
        site_mask_[site.node] |= site.slot < 0 ? 0x80 : 1 << site.slot;
    }
    d_nodes_.clear();
    imply(site_nodes_);

    // Every observed node in the cone behind one clock gate: its enable is
    // needed, so it is set first.
    mandatory_ = gate_condition(fault);
}

int Podem::gate_condition(const Fault& fault) {
    const Frame& f = frame_;
    if (f.options.kind != FrameOptions::Capture || f.options.reset_pulse) return -1;
    if (cone_stamp_.empty()) cone_stamp_.assign(f.nodes.size(), 0);
    if (++cone_epoch_ == 0) {
        std::fill(cone_stamp_.begin(), cone_stamp_.end(), 0);
        cone_epoch_ = 1;
    }
    std::vector<int> stack;
    for (const FrameSite& site : f.sites(fault))
        if (cone_stamp_[site.node] != cone_epoch_) {
            cone_stamp_[site.node] = cone_epoch_;
            stack.push_back(site.node);
        }
    int common = -2;
    while (!stack.empty() && common != -1) {
        int k = stack.back();
        stack.pop_back();
        if (f.is_observed[k]) {
            int condition = f.condition[k];
            if (common == -2) common = condition;
            else if (common != condition) common = -1;
        }
        for (int user : f.fanout[k])
            if (cone_stamp_[user] != cone_epoch_) {
                cone_stamp_[user] = cone_epoch_;
                stack.push_back(user);
            }
    }
    return common >= 0 ? common : -1;
}

void Podem::uninstall() {
    for (int node : site_nodes_) site_mask_[node] = 0;
    imply(site_nodes_);
    sites_.clear();
    site_nodes_.clear();
    d_nodes_.clear();
}

bool Podem::detected() const {
    for (int k : d_nodes_)
        if (frame_.is_observed[k] && is_d(good_[k], faulty_[k])) return true;
    return false;
}

bool Podem::x_path(int start) {
    const Frame& f = frame_;
    ++path_epoch_;
    if (path_epoch_ == 0) {
        std::fill(path_stamp_.begin(), path_stamp_.end(), 0);
        path_epoch_ = 1;
    }
    std::vector<int> stack{start};
    path_stamp_[start] = path_epoch_;
    int budget = 20000;
    while (!stack.empty()) {
        int k = stack.back();
        stack.pop_back();
        if (f.is_observed[k]) return true;
        if (--budget < 0) return true;
        for (int user : f.fanout[k]) {
            if (path_stamp_[user] == path_epoch_) continue;
            path_stamp_[user] = path_epoch_;
            if (good_[user] == 2 || faulty_[user] == 2) stack.push_back(user);
        }
    }
    return false;
}

bool Podem::objective(int& target, int& value) {
    const Frame& f = frame_;
    if (mandatory_ >= 0) {
        if (good_[mandatory_] == 0) return false;
        if (good_[mandatory_] == 2) {
            target = mandatory_;
            value = 1;
            return true;
        }
    }

    // Excitation
    bool excited = false;
    for (const FrameSite& site : sites_) {
        int net = site.slot < 0 ? site.node : f.fanin[f.nodes[site.node].first_input + site.slot];
        if (good_[net] != 2 && good_[net] != stuck_) excited = true;
    }
    if (!excited) {
        for (const FrameSite& site : sites_) {
            int net = site.slot < 0 ? site.node : f.fanin[f.nodes[site.node].first_input + site.slot];
            if (good_[net] == 2) {
                target = net;
                value = 1 - stuck_;
                return true;
            }
        }
        return false;
    }

    // Propagation through the D frontier, nearest the observed nodes first
    std::vector<int> candidates;
    std::vector<int> live;
    for (int k : d_nodes_)
        if (is_d(good_[k], faulty_[k])) live.push_back(k);
    std::sort(live.begin(), live.end());
    live.erase(std::unique(live.begin(), live.end()), live.end());
    d_nodes_ = live;
    for (int k : live)
        for (int user : f.fanout[k]) candidates.push_back(user);
    for (int node : site_nodes_) candidates.push_back(node);
    std::sort(candidates.begin(), candidates.end());
    candidates.erase(std::unique(candidates.begin(), candidates.end()), candidates.end());
    std::vector<int> frontier;
    for (int k : candidates) {
        if (good_[k] != 2 && faulty_[k] != 2) continue;
        if (f.nodes[k].type != FrameNode::Gate) continue;
        const FrameNode& node = f.nodes[k];
        bool has_d = false;
        for (int i = 0; i < node.input_count; ++i) {
            int source = f.fanin[node.first_input + i];
            uint8_t fv = (site_mask_[k] >> i & 1) ? static_cast<uint8_t>(stuck_) : faulty_[source];
            if (is_d(good_[source], fv)) has_d = true;
        }
        if (has_d) frontier.push_back(k);
    }
    std::sort(frontier.begin(), frontier.end(), [&](int a, int b) {
        return f.observe_cost[a] != f.observe_cost[b] ? f.observe_cost[a] < f.observe_cost[b] : a < b;
    });
    for (int k : frontier) {
        if (f.observe_cost[k] >= Frame::Infinite || !x_path(k)) continue;
        const FrameNode& node = f.nodes[k];
        uint8_t in_good[8], in_faulty[8];
        int open[8];
        int count = 0;
        for (int i = 0; i < node.input_count; ++i) {
            int source = f.fanin[node.first_input + i];
            in_good[i] = good_[source];
            in_faulty[i] = (site_mask_[k] >> i & 1) ? static_cast<uint8_t>(stuck_) : faulty_[source];
            if (in_good[i] == 2) open[count++] = i;
        }
        // Cheapest completion of the open inputs that shows the difference
        long best_cost = -1;
        int best = -1;
        for (int code = 0; code < (1 << count); ++code) {
            Value g[8], fv[8];
            long cost = 0;
            for (int i = 0; i < node.input_count; ++i) {
                g[i] = scalar(in_good[i]);
                fv[i] = scalar(in_faulty[i]);
            }
            for (int j = 0; j < count; ++j) {
                int bit = code >> j & 1;
                int i = open[j];
                int source = f.fanin[node.first_input + i];
                g[i] = scalar(static_cast<uint8_t>(bit));
                if (in_faulty[i] == 2) fv[i] = scalar(static_cast<uint8_t>(bit));
                cost = Frame::add(cost, bit ? f.cost1[source] : f.cost0[source]);
            }
            if (cost >= Frame::Infinite) continue;
            uint8_t a = lane_value(evaluate_function(*node.function, g));
            uint8_t b = lane_value(evaluate_function(*node.function, fv));
            if (!is_d(a, b)) continue;
            if (best < 0 || cost < best_cost) {
                best_cost = cost;
                best = code;
            }
        }
        if (best < 0) continue;
        // The inputs that the completion needs: drop each in turn while the
        // difference stays, then take the costliest of those left.
        std::vector<char> kept(count, 1);
        for (int j = 0; j < count; ++j) {
            kept[j] = 0;
            Value g[8], fv[8];
            for (int i = 0; i < node.input_count; ++i) {
                g[i] = scalar(in_good[i]);
                fv[i] = scalar(in_faulty[i]);
            }
            for (int other = 0; other < count; ++other) {
                if (!kept[other]) continue;
                int i = open[other];
                uint8_t bit = static_cast<uint8_t>(best >> other & 1);
                g[i] = scalar(bit);
                if (in_faulty[i] == 2) fv[i] = scalar(bit);
            }
            if (!is_d(lane_value(evaluate_function(*node.function, g)), lane_value(evaluate_function(*node.function, fv)))) kept[j] = 1;
        }
        int choice = -1;
        int choice_cost = -1;
        for (int j = 0; j < count; ++j) {
            if (!kept[j]) continue;
            int i = open[j];
            int source = f.fanin[node.first_input + i];
            int bit = best >> j & 1;
            int cost = bit ? f.cost1[source] : f.cost0[source];
            if (cost > choice_cost) {
                choice_cost = cost;
                choice = j;
            }
        }
        if (choice < 0) continue;
        target = f.fanin[node.first_input + open[choice]];
        value = best >> choice & 1;
        return true;
    }
    return false;
}

bool Podem::backtrace(int node, int value, int& control, int& control_value) {
    const Frame& f = frame_;
    for (int steps = 0; steps < 100000; ++steps) {
        const FrameNode& n = f.nodes[node];
        if (n.type == FrameNode::Input) {
            control = f.control_of[node];
            if (assignment_[control] != 2) return false;
            control_value = value;
            return true;
        }
        if (n.type != FrameNode::Gate) return false;
        const std::vector<Cube>& cubes = value ? n.function->on : n.function->off;
        long best_cost = -1;
        const Cube* best = nullptr;
        for (const Cube& cube : cubes) {
            long cost = 0;
            bool consistent = true;
            bool open = false;
            for (int i = 0; i < n.input_count && consistent; ++i) {
                int source = f.fanin[n.first_input + i];
                bool pos = cube.pos >> i & 1, neg = cube.neg >> i & 1;
                if (!pos && !neg) continue;
                uint8_t v = good_[source];
                if (v == 2) {
                    cost = Frame::add(cost, pos ? f.cost1[source] : f.cost0[source]);
                    open = true;
                } else if (v != (pos ? 1 : 0)) {
                    consistent = false;
                }
            }
            if (!consistent || !open || cost >= Frame::Infinite) continue;
            if (!best || cost < best_cost) {
                best = &cube;
                best_cost = cost;
            }
        }
        if (!best) return false;
        int choice = -1;
        int choice_cost = -1;
        for (int i = 0; i < n.input_count; ++i) {
            int source = f.fanin[n.first_input + i];
            bool pos = best->pos >> i & 1, neg = best->neg >> i & 1;
            if ((!pos && !neg) || good_[source] != 2) continue;
            int cost = pos ? f.cost1[source] : f.cost0[source];
            if (cost > choice_cost) {
                choice_cost = cost;
                choice = i;
            }
        }
        value = best->pos >> choice & 1;
        node = f.fanin[n.first_input + choice];
    }
    return false;
}

Podem::Result Podem::justify(int node, int value, const std::vector<int8_t>& fixed, int backtrack_limit) {
    sync(fixed);
    backtracks_ = 0;
    std::vector<Decision> stack;
    Result result = Aborted;
    for (;;) {
        if (good_[node] == value) {
            result = Detected;
            break;
        }
        int control = -1, control_value = 0;
        if (good_[node] == 2 && backtrace(node, value, control, control_value)) {
            stack.push_back({control, false});
            assign(control, control_value);
            continue;
        }
        bool resumed = false;
        while (!stack.empty()) {
            Decision& decision = stack.back();
            if (!decision.flipped) {
                decision.flipped = true;
                ++backtracks_;
                assign(decision.control, 1 - assignment_[decision.control]);
                resumed = true;
                break;
            }
            assign(decision.control, 2);
            stack.pop_back();
        }
        if (!resumed) {
            result = Untestable;
            break;
        }
        if (backtracks_ > backtrack_limit) break;
    }
    if (result != Detected)
        for (auto it = stack.rbegin(); it != stack.rend(); ++it) assign(it->control, 2);
    return result;
}

Podem::Result Podem::run(const Fault& fault, const std::vector<int8_t>& fixed, int backtrack_limit) {
    sync(fixed);
    install(fault);
    backtracks_ = 0;
    std::vector<Decision> stack;
    Result result = Aborted;
    for (;;) {
        if (detected()) {
            result = Detected;
            break;
        }
        int target = -1, value = 0, control = -1, control_value = 0;
        if (objective(target, value) && backtrace(target, value, control, control_value)) {
            stack.push_back({control, false});
            assign(control, control_value);
            continue;
        }
        bool resumed = false;
        while (!stack.empty()) {
            Decision& decision = stack.back();
            if (!decision.flipped) {
                decision.flipped = true;
                ++backtracks_;
                assign(decision.control, 1 - assignment_[decision.control]);
                resumed = true;
                break;
            }
            assign(decision.control, 2);
            stack.pop_back();
        }
        if (!resumed) {
            result = Untestable;
            break;
        }
        if (backtracks_ > backtrack_limit) {
            result = Aborted;
            break;
        }
    }
    if (result != Detected)
        for (auto it = stack.rbegin(); it != stack.rend(); ++it) assign(it->control, 2);
    uninstall();
    return result;
}

}  // namespace atpg
