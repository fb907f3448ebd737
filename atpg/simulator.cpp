// ---------------------------------------------------------------
// simulator.cpp  sequential fault simulation of the scan protocol
// ---------------------------------------------------------------
#include "simulator.h"

#include <algorithm>
#include <map>
#include <set>

namespace atpg {

WrapperRules wrapper_rules;

namespace {

inline int lowest_lane(Word word) { return __builtin_ctzll(word); }

}  // namespace

// ---------------------------------------------------------------
// Model
// ---------------------------------------------------------------
Model::Model(const Design& design_in, const std::vector<Chain>& chains_in) : design(design_in), chains(chains_in) {
    const size_t net_count = design.nets.size();
    instance_flop.assign(design.instances.size(), -1);
    instance_nodes.assign(design.instances.size(), {});
    net_driver_node.assign(net_count, -1);

    // Evaluation units and sequential cells
    std::vector<Node> unordered;
    std::vector<std::vector<int>> unordered_inputs;
    std::map<const Function*, int> function_index;
    for (size_t i = 0; i < design.instances.size(); ++i) {
        const Instance& inst = design.instances[i];
        const CellType& type = *inst.type;
        if (type.kind == CellKind::Combinational) {
            for (size_t o = 0; o < type.outputs.size(); ++o) {
                int out = inst.net(type.outputs[o]);
                if (out < 0) continue;
                Node node;
                node.instance = static_cast<int>(i);
                node.output_pin = type.outputs[o];
                node.output_net = out;
                const Function* function = &type.functions[o];
                auto it = function_index.find(function);
                if (it == function_index.end()) {
                    it = function_index.emplace(function, static_cast<int>(functions.size())).first;
                    functions.push_back(function);
                }
                node.function = it->second;
                node.kernel = function->kernel;
                node.invert_inputs = function->invert_inputs;
                node.invert_output = function->invert_output;
                std::vector<int> inputs;
                for (int pin : type.inputs) {
                    int net = inst.net(pin);
                    if (net < 0) throw Error("input " + type.pins[pin].name + " of " + inst.name + " is open");
                    inputs.push_back(net);
                }
                unordered.push_back(node);
                unordered_inputs.push_back(inputs);
            }
        } else if (type.kind == CellKind::ClockGate) {
            int out = inst.net(type.pin_index("GCLK"));
            std::vector<int> inputs;
            for (const char* pin : {"CLK", "GATE", "SCE"}) {
                int net = inst.net(type.pin_index(pin));
                if (net < 0) throw Error("input " + std::string(pin) + " of " + inst.name + " is open");
                inputs.push_back(net);
            }
            Node node;
            node.instance = static_cast<int>(i);
            node.output_pin = type.pin_index("GCLK");
            node.output_net = out;
            node.gate = static_cast<int>(gate_nodes.size());
            gate_nodes.push_back(-1);
            unordered.push_back(node);
            unordered_inputs.push_back(inputs);
        } else if (type.kind == CellKind::ScanFlop) {
            FlopInfo flop;
            flop.instance = static_cast<int>(i);
            for (size_t p = 0; p < type.pins.size(); ++p) {
                int net = inst.net(static_cast<int>(p));
                switch (type.role[p]) {
                    case FlopD: flop.d = net; break;
                    case FlopSCD: flop.scd = net; break;
                    case FlopSCE: flop.sce = net; break;
                    case FlopCLK: flop.clk = net; break;
                    case FlopRESET: flop.reset = net; break;
                    case FlopQ: flop.q = net; break;
                    case FlopQN: flop.qn = net; break;
                }
                if (type.pins[p].direction == PinDirection::Input && net < 0)
                    throw Error("input " + type.pins[p].name + " of " + inst.name + " is open");
            }
            instance_flop[i] = static_cast<int>(flops.size());
            flops.push_back(flop);
        } else {
            MacroInfo macro;
            macro.instance = static_cast<int>(i);
            macro.words = 1 << type.address_bits;
            macro.bits = type.data_bits;
            for (int p = 0; p < type.macro_ports; ++p) {
                std::string prefix = p ? "B_" : "A_";
                MacroPort port;
                auto scalar = [&](const char* role) {
                    int net = inst.net(type.pin_index(prefix + role));
                    if (net < 0) throw Error("pin " + prefix + role + " of " + inst.name + " is open");
                    return net;
                };
                auto vector = [&](const char* role, bool output) {
                    int pin = type.pin_index(prefix + role);
                    std::vector<int> nets(inst.nets[pin]);
                    if (!output)
                        for (int net : nets)
                            if (net < 0) throw Error("pin " + prefix + role + " of " + inst.name + " is open");
                    return nets;
                };
                port.clk = scalar("CLK");
                port.men = scalar("MEN");
                port.wen = scalar("WEN");
                port.ren = scalar("REN");
                port.bist_clk = scalar("BIST_CLK");
                port.bist_en = scalar("BIST_EN");
                port.bist_men = scalar("BIST_MEN");
                port.bist_wen = scalar("BIST_WEN");
                port.bist_ren = scalar("BIST_REN");
                port.addr = vector("ADDR", false);
                port.din = vector("DIN", false);
                port.bm = vector("BM", false);
                port.dout = vector("DOUT", true);
                port.bist_addr = vector("BIST_ADDR", false);
                port.bist_din = vector("BIST_DIN", false);
                port.bist_bm = vector("BIST_BM", false);
                macro.ports.push_back(port);
            }
            macros.push_back(macro);
        }
    }

    // Flops by reset net
    std::map<int, int> reset_slot;
    for (size_t f = 0; f < flops.size(); ++f) {
        auto it = reset_slot.find(flops[f].reset);
        if (it == reset_slot.end()) {
            it = reset_slot.emplace(flops[f].reset, static_cast<int>(reset_nets.size())).first;
            reset_nets.push_back(flops[f].reset);
            reset_flops.push_back({});
        }
        reset_flops[it->second].push_back(static_cast<int>(f));
    }

    // Chain positions
    for (const Chain& chain : chains)
        for (size_t k = 0; k < chain.flops.size(); ++k) {
            FlopInfo& flop = flops[instance_flop[chain.flops[k]]];
            flop.chain = chain.index;
            flop.position = static_cast<int>(k);
        }
    for (const Chain& chain : chains) shift_length = std::max(shift_length, static_cast<int>(chain.flops.size()));

    // Levels
    std::vector<int> driver(net_count, -1);
    for (size_t n = 0; n < unordered.size(); ++n) driver[unordered[n].output_net] = static_cast<int>(n);
    std::vector<int> pending(unordered.size(), 0);
    std::vector<std::vector<int>> users(unordered.size());
    for (size_t n = 0; n < unordered.size(); ++n)
        for (int net : unordered_inputs[n])
            if (driver[net] >= 0) {
                ++pending[n];
                users[driver[net]].push_back(static_cast<int>(n));
            }
    std::vector<int> order;
    std::vector<int> level(unordered.size(), 0);
    for (size_t n = 0; n < unordered.size(); ++n)
        if (!pending[n]) order.push_back(static_cast<int>(n));
    for (size_t k = 0; k < order.size(); ++k) {
        int n = order[k];
        for (int user : users[n]) {
            level[user] = std::max(level[user], level[n] + 1);
            if (--pending[user] == 0) order.push_back(user);
        }
    }
    if (order.size() != unordered.size()) {
        for (size_t n = 0; n < unordered.size(); ++n)
            if (pending[n]) throw Error("combinational loop through " + design.instances[unordered[n].instance].name);
    }
    std::stable_sort(order.begin(), order.end(), [&](int a, int b) { return level[a] < level[b]; });
    for (int n : order) {
        Node node = unordered[n];
        node.level = level[n];
        node.first_input = static_cast<int>(node_inputs.size());
        node.input_count = static_cast<int>(unordered_inputs[n].size());
        for (int net : unordered_inputs[n]) node_inputs.push_back(net);
        int index = static_cast<int>(nodes.size());
        if (node.gate >= 0) gate_nodes[node.gate] = index;
        net_driver_node[node.output_net] = index;
        instance_nodes[node.instance].push_back(index);
        nodes.push_back(node);
    }
    net_fanout_nodes.assign(net_count, {});
    for (size_t n = 0; n < nodes.size(); ++n)
        for (int k = 0; k < nodes[n].input_count; ++k) net_fanout_nodes[node_inputs[nodes[n].first_input + k]].push_back(static_cast<int>(n));

    // Ports
    clk_core = design.port_net("clk_core");
    clk_axi = design.port_net("clk_axi");
    scan_en = design.port_net("scan_en");
    test_mode = design.port_net("test_mode");
    rst_core = design.port_net("rst_core_n");
    rst_axi = design.port_net("rst_axi_n");
    for (const Chain& chain : chains) {
        scan_in.push_back(chain.scan_in);
        scan_out.push_back(chain.scan_out);
    }
    std::set<int> fixed = {clk_core, clk_axi, scan_en, test_mode, rst_core, rst_axi};
    fixed.insert(scan_in.begin(), scan_in.end());
    for (const Port& port : design.ports) {
        for (int bit = 0; bit < port.width; ++bit) {
            std::string name = port.width > 1 || port.name == "scan_in" || port.name == "scan_out"
                                   ? port.name + "[" + std::to_string(port.lsb + bit) + "]"
                                   : port.name;
            if (port.input && !fixed.count(port.nets[bit])) {
                free_inputs.push_back(port.nets[bit]);
                free_input_names.push_back(name);
            } else if (!port.input) {
                outputs.push_back(port.nets[bit]);
                output_names.push_back(name);
            }
        }
    }
    for (size_t n = 0; n < net_count; ++n)
        if (design.nets[n].constant >= 0) constant_nets.push_back(static_cast<int>(n));

    // Clock cone
    std::vector<char> in_cone(nodes.size(), 0);
    std::vector<int> queue{clk_core, clk_axi};
    std::vector<char> seen(net_count, 0);
    seen[clk_core] = seen[clk_axi] = 1;
    for (size_t k = 0; k < queue.size(); ++k)
        for (int node : net_fanout_nodes[queue[k]]) {
            if (in_cone[node]) continue;
            in_cone[node] = 1;
            int out = nodes[node].output_net;
            if (!seen[out]) { seen[out] = 1; queue.push_back(out); }
        }
    for (size_t n = 0; n < nodes.size(); ++n)
        if (in_cone[n]) clock_nodes.push_back(static_cast<int>(n));
    std::map<int, int> slot;
    auto save = [&](int net) {
        auto it = slot.find(net);
        if (it != slot.end()) return it->second;
        int index = static_cast<int>(saved_nets.size());
        saved_nets.push_back(net);
        slot[net] = index;
        return index;
    };
    for (FlopInfo& flop : flops) flop.clk_saved = save(flop.clk);
    for (MacroInfo& macro : macros)
        for (MacroPort& port : macro.ports) {
            port.clk_saved = save(port.clk);
            port.bist_clk_saved = save(port.bist_clk);
        }

    // Nodes needed in shift
    shift_needed.assign(nodes.size(), 0);
    std::vector<int> roots(scan_out.begin(), scan_out.end());
    for (const FlopInfo& flop : flops) {
        for (int net : {flop.scd, flop.sce, flop.clk, flop.reset}) roots.push_back(net);
        if (flop.chain < 0) roots.push_back(flop.d);
    }
    for (int gate : gate_nodes)
        for (int k = 0; k < nodes[gate].input_count; ++k) roots.push_back(node_inputs[nodes[gate].first_input + k]);
    for (const MacroInfo& macro : macros)
        for (const MacroPort& port : macro.ports) {
            for (int net : {port.clk, port.men, port.wen, port.ren, port.bist_clk, port.bist_en, port.bist_men, port.bist_wen, port.bist_ren})
                roots.push_back(net);
            for (const auto* list : {&port.addr, &port.din, &port.bm, &port.bist_addr, &port.bist_din, &port.bist_bm})
                roots.insert(roots.end(), list->begin(), list->end());
        }
    std::vector<char> visited(net_count, 0);
    while (!roots.empty()) {
        int net = roots.back();
        roots.pop_back();
        if (net < 0 || visited[net]) continue;
        visited[net] = 1;
        int node = net_driver_node[net];
        if (node < 0) continue;
        shift_needed[node] = 1;
        for (int k = 0; k < nodes[node].input_count; ++k) roots.push_back(node_inputs[nodes[node].first_input + k]);
    }
}

// ---------------------------------------------------------------
// Machine
// ---------------------------------------------------------------
Machine::Machine(const Model& model) : model_(model) {
    values_.assign(model.design.nets.size(), Value{});
    saved_.assign(model.saved_nets.size(), Value{});
    flop_state_.assign(model.flops.size(), Value{});
    gate_state_.assign(model.gate_nodes.size(), Value{});
    macro_state_.resize(model.macros.size());
    for (size_t m = 0; m < model.macros.size(); ++m) {
        const MacroInfo& macro = model.macros[m];
        macro_state_[m].array.assign(static_cast<size_t>(macro.words) * macro.bits, Value{});
        macro_state_[m].dout.assign(macro.ports.size(), std::vector<Value>(macro.bits, Value{}));
    }
    set_faults({});
}

void Machine::set_faults(const std::vector<Fault>& faults) {
    if (faults.size() > static_cast<size_t>(Lanes - 1)) throw Error("more faults than lanes");
    const size_t node_count = model_.nodes.size();
    std::vector<std::vector<Force>> per_node(node_count);
    flop_forces_.assign(model_.flops.size(), {});
    forced_flops_.clear();
    std::vector<int> sites;
    std::vector<int> sce_flops;
    active_ = 1;
    detected_ = 0;
    for (size_t f = 0; f < faults.size(); ++f) {
        const Fault& fault = faults[f];
        Word mask = Word(1) << (f + 1);
        active_ |= mask;
        const Instance& inst = model_.design.instances[fault.instance];
        const CellType& type = *inst.type;
        if (type.kind == CellKind::ScanFlop) {
            int flop = model_.instance_flop[fault.instance];
            if (flop_forces_[flop].empty()) forced_flops_.push_back(flop);
            flop_forces_[flop].push_back({type.role[fault.pin], mask, fault.value});
            if (type.role[fault.pin] == FlopSCE) sce_flops.push_back(flop);
            int out = type.role[fault.pin] == FlopQ ? model_.flops[flop].q : type.role[fault.pin] == FlopQN ? model_.flops[flop].qn : -1;
            if (out >= 0)
                for (int node : model_.net_fanout_nodes[out]) sites.push_back(node);
            continue;
        }
        for (int node : model_.instance_nodes[fault.instance]) {
            const Node& n = model_.nodes[node];
            int slot = -2;
            if (fault.pin == n.output_pin) {
                slot = -1;
            } else if (n.gate >= 0) {
                const std::string& pin = type.pins[fault.pin].name;
                slot = pin == "CLK" ? 0 : pin == "GATE" ? 1 : pin == "SCE" ? 2 : -2;
            } else {
                for (size_t k = 0; k < type.inputs.size(); ++k)
                    if (type.inputs[k] == fault.pin) slot = static_cast<int>(k);
            }
            if (slot == -2) continue;
            per_node[node].push_back({slot, mask, fault.value});
            sites.push_back(node);
        }
    }
    node_force_begin_.assign(node_count + 1, 0);
    node_forces_.clear();
    for (size_t n = 0; n < node_count; ++n) {
        node_force_begin_[n] = static_cast<int>(node_forces_.size());
        node_forces_.insert(node_forces_.end(), per_node[n].begin(), per_node[n].end());
    }
    node_force_begin_[node_count] = static_cast<int>(node_forces_.size());

    // A fault that reaches a chain flop's scan enable makes its D cone count in shift.
    std::vector<char> needed(model_.shift_needed.begin(), model_.shift_needed.end());
    std::vector<char> reached(node_count, 0);
    std::vector<int> queue(sites.begin(), sites.end());
    for (int node : queue) reached[node] = 1;
    std::vector<char> net_reached(model_.design.nets.size(), 0);
    for (size_t k = 0; k < queue.size(); ++k) {
        int out = model_.nodes[queue[k]].output_net;
        if (net_reached[out]) continue;
        net_reached[out] = 1;
        for (int user : model_.net_fanout_nodes[out])
            if (!reached[user]) { reached[user] = 1; queue.push_back(user); }
    }
    for (size_t f = 0; f < model_.flops.size(); ++f)
        if (model_.flops[f].chain >= 0 && net_reached[model_.flops[f].sce]) sce_flops.push_back(static_cast<int>(f));
    std::vector<int> roots;
    for (int flop : sce_flops) roots.push_back(model_.flops[flop].d);
    std::vector<char> visited(model_.design.nets.size(), 0);
    while (!roots.empty()) {
        int net = roots.back();
        roots.pop_back();
        if (visited[net]) continue;
        visited[net] = 1;
        int node = model_.net_driver_node[net];
        if (node < 0) continue;
        needed[node] = 1;
        for (int k = 0; k < model_.nodes[node].input_count; ++k) roots.push_back(model_.node_inputs[model_.nodes[node].first_input + k]);
    }
    shift_list_.clear();
    full_list_.clear();
    for (size_t n = 0; n < node_count; ++n) {
        full_list_.push_back(static_cast<int>(n));
        if (needed[n]) shift_list_.push_back(static_cast<int>(n));
    }
    clock_list_ = model_.clock_nodes;
}

inline Value force(Value value, Word mask, int stuck) {
    if (stuck) return {value.lo & ~mask, value.hi | mask};
    return {value.lo | mask, value.hi & ~mask};
}

Value Machine::flop_pin(int flop, int role, Value value) const {
    for (const FlopForce& f : flop_forces_[flop])
        if (f.role == role) value = force(value, f.mask, f.value);
    return value;
}

void Machine::evaluate_node(int index) {
    const Node& node = model_.nodes[index];
    Value in[8];
    const int* inputs = &model_.node_inputs[node.first_input];
    for (int k = 0; k < node.input_count; ++k) in[k] = values_[inputs[k]];
    int begin = node_force_begin_[index];
    int end = node_force_begin_[index + 1];
    for (int f = begin; f < end; ++f)
        if (node_forces_[f].slot >= 0) in[node_forces_[f].slot] = force(in[node_forces_[f].slot], node_forces_[f].mask, node_forces_[f].value);
    Value out;
    if (node.gate >= 0) {
        // Latch open while CLK is low
        Value clk = in[0];
        Value enable{in[1].lo & in[2].lo, in[1].hi | in[2].hi};
        Value latch = mux(clk, enable, gate_state_[node.gate]);
        gate_state_[node.gate] = latch;
        out = {clk.lo | latch.lo, clk.hi & latch.hi};
    } else {
        out = evaluate_function(*model_.functions[node.function], in);
    }
    for (int f = begin; f < end; ++f)
        if (node_forces_[f].slot < 0) out = force(out, node_forces_[f].mask, node_forces_[f].value);
    values_[node.output_net] = out;
}

void Machine::evaluate_nodes(const std::vector<int>& list) {
    for (int index : list) evaluate_node(index);
}

void Machine::set_flop_outputs() {
    for (size_t f = 0; f < model_.flops.size(); ++f) {
        const FlopInfo& flop = model_.flops[f];
        Value state = flop_state_[f];
        if (flop.q >= 0) values_[flop.q] = state;
        if (flop.qn >= 0) values_[flop.qn] = invert(state);
    }
    for (size_t m = 0; m < model_.macros.size(); ++m)
        for (size_t p = 0; p < model_.macros[m].ports.size(); ++p) {
            const MacroPort& port = model_.macros[m].ports[p];
            for (size_t b = 0; b < port.dout.size(); ++b)
                if (port.dout[b] >= 0) values_[port.dout[b]] = macro_state_[m].dout[p][b];
        }
    for (int f : forced_flops_) {
        const FlopInfo& flop = model_.flops[f];
        if (flop.q >= 0) values_[flop.q] = flop_pin(f, FlopQ, values_[flop.q]);
        if (flop.qn >= 0) values_[flop.qn] = flop_pin(f, FlopQN, values_[flop.qn]);
    }
}

// Asynchronous reset acts as a level: a flop with RESET_B low holds 0.
bool Machine::apply_resets() {
    bool changed = false;
    auto apply = [&](int f) {
        Value reset = values_[model_.flops[f].reset];
        if (!flop_forces_[f].empty()) reset = flop_pin(f, FlopRESET, reset);
        if (reset.hi == AllLanes) return;
        Value state = flop_state_[f];
        Value next = state;
        next.lo |= reset.lo;
        next.hi &= reset.hi;
        if (next.lo != state.lo || next.hi != state.hi) {
            flop_state_[f] = next;
            changed = true;
        }
    };
    for (size_t r = 0; r < model_.reset_nets.size(); ++r) {
        if (values_[model_.reset_nets[r]].hi == AllLanes) continue;
        for (int f : model_.reset_flops[r]) apply(f);
    }
    for (int f : forced_flops_) apply(f);
    return changed;
}

void Machine::evaluate(bool shift) {
    const std::vector<int>& list = shift ? shift_list_ : full_list_;
    for (int pass = 0;; ++pass) {
        set_flop_outputs();
        evaluate_nodes(list);
        if (!apply_resets()) break;
        if (pass > 16) throw Error("the asynchronous resets do not settle");
    }
}

void Machine::apply_inputs(int scan_en, int rst_core, int rst_axi, const std::vector<uint8_t>* inputs) {
    values_[model_.clk_core] = uniform(0);
    values_[model_.clk_axi] = uniform(0);
    values_[model_.scan_en] = uniform(scan_en);
    values_[model_.test_mode] = uniform(1);
    values_[model_.rst_core] = uniform(rst_core);
    values_[model_.rst_axi] = uniform(rst_axi);
    for (size_t i = 0; i < model_.free_inputs.size(); ++i) values_[model_.free_inputs[i]] = uniform(inputs ? (*inputs)[i] : 0);
}

void Machine::phase_two(bool core, bool axi) {
    if (!core && !axi) return;
    for (size_t s = 0; s < model_.saved_nets.size(); ++s) saved_[s] = values_[model_.saved_nets[s]];
    if (core) values_[model_.clk_core] = uniform(1);
    if (axi) values_[model_.clk_axi] = uniform(1);
    evaluate_nodes(clock_list_);
    capture();
}

void Machine::capture() {
    for (size_t f = 0; f < model_.flops.size(); ++f) {
        const FlopInfo& flop = model_.flops[f];
        bool forced = !flop_forces_[f].empty();
        Value clk1 = saved_[flop.clk_saved];
        Value clk2 = values_[flop.clk];
        if (forced) {
            clk1 = flop_pin(static_cast<int>(f), FlopCLK, clk1);
            clk2 = flop_pin(static_cast<int>(f), FlopCLK, clk2);
        }
        Word edge = clk1.lo & clk2.hi;
        Word none = clk1.hi | clk2.lo;
        if (none == AllLanes) continue;
        Value d = values_[flop.d], scd = values_[flop.scd], sce = values_[flop.sce];
        if (forced) {
            d = flop_pin(static_cast<int>(f), FlopD, d);
            scd = flop_pin(static_cast<int>(f), FlopSCD, scd);
            sce = flop_pin(static_cast<int>(f), FlopSCE, sce);
        }
        Value data = mux(sce, d, scd);
        Value state = flop_state_[f];
        Value uncertain = merge(state, data);
        Word maybe = ~(edge | none);
        Value next{(edge & data.lo) | (none & state.lo) | (maybe & uncertain.lo), (edge & data.hi) | (none & state.hi) | (maybe & uncertain.hi)};
        flop_state_[f] = next;
    }
    for (size_t m = 0; m < model_.macros.size(); ++m) capture_macro(static_cast<int>(m));
    apply_resets();
}

// ---------------------------------------------------------------
// SRAM macros with the wrapper rules
// ---------------------------------------------------------------
// Masked write as the kit's model writes it, (word & ~mask) | (data & mask)
// with Verilog's operators rather than an exact mux. Under an unknown mask
// bit the result is unknown unless the old and the new bit are both 0,
// even where both are 1, so that the expected bits hold on the kit's model.
inline Value masked_write(Value mask, Value old, Value data) {
    Value keep{old.lo | mask.hi, old.hi & mask.lo};
    Value put{data.lo | mask.lo, data.hi & mask.hi};
    return {keep.lo & put.lo, keep.hi | put.hi};
}

// A same-word access by both ports at one edge, or an access with an
// unknown enable or address, makes the read data unknown; a write with an
// unknown enable or address makes the whole array unknown.
// A read under an unknown write enable is unknown too, since the macro may
// write through where the kit's model keeps the old word.
void Machine::capture_macro(int index) {
    const MacroInfo& macro = model_.macros[index];
    MacroState& state = macro_state_[index];
    const int ports = static_cast<int>(macro.ports.size());
    const int bits = macro.bits;
    struct PortState {
        Value bist;
        Word write_sure = 0, write_maybe = 0, read_sure = 0, read_maybe = 0, known_address = 0;
        std::vector<Value> address;
        std::vector<std::pair<int, Word>> groups;   // address, lanes with a sure access
    } port_state[2];

    bool any = false;
    for (int p = 0; p < ports; ++p) {
        const MacroPort& port = macro.ports[p];
        PortState& ps = port_state[p];
        Value bist = values_[port.bist_en];
        ps.bist = bist;
        Value clk1 = mux(bist, saved_[port.clk_saved], saved_[port.bist_clk_saved]);
        Value clk2 = mux(bist, values_[port.clk], values_[port.bist_clk]);
        Word edge = clk1.lo & clk2.hi;
        Word none = clk1.hi | clk2.lo;
        if (none == AllLanes) continue;
        Value men = mux(bist, values_[port.men], values_[port.bist_men]);
        Value wen = mux(bist, values_[port.wen], values_[port.bist_wen]);
        Value ren = mux(bist, values_[port.ren], values_[port.bist_ren]);
        Word write_lo = none | men.lo | wen.lo;
        Word read_lo = none | men.lo | ren.lo;
        ps.write_sure = edge & men.hi & wen.hi;
        ps.read_sure = edge & men.hi & ren.hi;
        ps.write_maybe = ~write_lo;
        ps.read_maybe = ~read_lo;
        if (!(ps.write_maybe | ps.read_maybe)) continue;
        any = true;
        ps.known_address = AllLanes;
        ps.address.resize(port.addr.size());
        for (size_t b = 0; b < port.addr.size(); ++b) {
            ps.address[b] = mux(bist, values_[port.addr[b]], values_[port.bist_addr[b]]);
            ps.known_address &= ps.address[b].lo | ps.address[b].hi;
        }
        Word sure = (ps.write_sure | ps.read_sure) & ps.known_address;
        // Lanes that agree on the address share one word operation.
        Word rest = sure;
        while (rest) {
            int lane = lowest_lane(rest);
            int address = 0;
            for (size_t b = 0; b < ps.address.size(); ++b)
                if (ps.address[b].hi >> lane & 1) address |= 1 << b;
            Word same = rest;
            for (size_t b = 0; b < ps.address.size(); ++b) same &= (address >> b & 1) ? ps.address[b].hi : ps.address[b].lo;
            ps.groups.push_back({address, same});
            rest &= ~same;
        }
    }
    if (!any) return;

    // Collisions of the two ports
    Word collide = 0;
    if (ports == 2 && wrapper_rules.collision) {
        PortState& a = port_state[0];
        PortState& b = port_state[1];
        Word both = (a.write_maybe | a.read_maybe) & (b.write_maybe | b.read_maybe);
        if (both) {
            Word equal = AllLanes;
            for (size_t k = 0; k < a.address.size(); ++k)
                equal &= ~((a.address[k].lo & b.address[k].hi) | (a.address[k].hi & b.address[k].lo));
            collide = both & equal;
        }
    }

    // Reads see the array before this edge's writes.
    std::vector<std::vector<Value>> next_dout(state.dout);
    for (int p = 0; p < ports; ++p) {
        const MacroPort& port = macro.ports[p];
        PortState& ps = port_state[p];
        if (!(ps.write_maybe | ps.read_maybe)) continue;
        for (auto& [address, lanes] : ps.groups) {
            Word read = lanes & ps.read_sure;
            if (!read) continue;
            Word through = read & ps.write_sure;
            for (int bit = 0; bit < bits; ++bit) {
                Value old = state.array[static_cast<size_t>(address) * bits + bit];
                old.lo &= ~state.all_unknown;
                old.hi &= ~state.all_unknown;
                Value bm = mux(ps.bist, values_[port.bm[bit]], values_[port.bist_bm[bit]]);
                Value din = mux(ps.bist, values_[port.din[bit]], values_[port.bist_din[bit]]);
                Value written = masked_write(bm, old, din);
                Value word{(old.lo & ~through) | (written.lo & through), (old.hi & ~through) | (written.hi & through)};
                Value& out = next_dout[p][bit];
                out.lo = (out.lo & ~read) | (word.lo & read);
                out.hi = (out.hi & ~read) | (word.hi & read);
            }
        }
        Word unknown = (ps.read_maybe & ~ps.read_sure) | (ps.read_maybe & ~ps.known_address) | (ps.read_maybe & collide) |
                       (ps.read_maybe & ps.write_maybe & ~ps.write_sure);
        if (unknown)
            for (int bit = 0; bit < bits; ++bit) {
                next_dout[p][bit].lo &= ~unknown;
                next_dout[p][bit].hi &= ~unknown;
            }
    }

    // Writes
    Word array_unknown = 0;
    for (int p = 0; p < ports; ++p) {
        const MacroPort& port = macro.ports[p];
        PortState& ps = port_state[p];
        if (!ps.write_maybe) continue;
        if (wrapper_rules.unknown_write) array_unknown |= (ps.write_maybe & ~ps.write_sure) | (ps.write_maybe & ~ps.known_address);
        for (auto& [address, lanes] : ps.groups) {
            Word write = lanes & ps.write_sure;
            if (!write) continue;
            Word fresh = write & state.all_unknown;
            if (fresh) {
                for (Value& cell : state.array) {
                    cell.lo &= ~fresh;
                    cell.hi &= ~fresh;
                }
                state.all_unknown &= ~fresh;
            }
            Word shared = p == 1 ? write & collide & port_state[0].write_sure : 0;
            for (int bit = 0; bit < bits; ++bit) {
                Value& cell = state.array[static_cast<size_t>(address) * bits + bit];
                Value bm = mux(ps.bist, values_[port.bm[bit]], values_[port.bist_bm[bit]]);
                Value din = mux(ps.bist, values_[port.din[bit]], values_[port.bist_din[bit]]);
                Value written = masked_write(bm, cell, din);
                Value mixed = merge(written, cell);
                written.lo = (written.lo & ~shared) | (mixed.lo & shared);
                written.hi = (written.hi & ~shared) | (mixed.hi & shared);
                cell.lo = (cell.lo & ~write) | (written.lo & write);
                cell.hi = (cell.hi & ~write) | (written.hi & write);
            }
        }
    }
    state.all_unknown |= array_unknown;

    for (int p = 0; p < ports; ++p) {
        state.dout[p] = next_dout[p];
        const MacroPort& port = macro.ports[p];
        for (int bit = 0; bit < bits; ++bit)
            if (port.dout[bit] >= 0) values_[port.dout[bit]] = state.dout[p][bit];
    }
}

// ---------------------------------------------------------------
// Protocol
// ---------------------------------------------------------------
void Machine::strobe(int net, int pattern, int cycle, char* record, std::vector<Detection>* detections) {
    Value value = values_[net];
    if (record) *record = (value.lo & 1) ? '0' : (value.hi & 1) ? '1' : 'X';
    Word differ = 0;
    if (value.lo & 1) differ = value.hi;
    else if (value.hi & 1) differ = value.lo;
    differ &= active_ & ~detected_ & ~Word(1);
    if (!differ) return;
    detected_ |= differ;
    if (detections)
        for (Word rest = differ; rest; rest &= rest - 1) {
            int lane = lowest_lane(rest);
            (*detections)[lane] = {pattern, cycle, net};
        }
}

void Machine::record(bool clock) {
    if (!trace) return;
    auto bit = [&](int net) {
        Value value = values_[net];
        return (value.lo & 1) ? '0' : (value.hi & 1) ? '1' : 'X';
    };
    std::string line;
    for (const Port& port : model_.design.ports)
        if (port.input)
            for (int b = port.width - 1; b >= 0; --b) line += bit(port.nets[b]);
    line += clock ? " 1 " : " 0 ";
    for (const Port& port : model_.design.ports)
        if (!port.input)
            for (int b = port.width - 1; b >= 0; --b) line += bit(port.nets[b]);
    trace->push_back(line);
}

void Machine::begin() {
    const Model& m = model_;
    std::fill(values_.begin(), values_.end(), Value{});
    std::fill(flop_state_.begin(), flop_state_.end(), Value{});
    std::fill(gate_state_.begin(), gate_state_.end(), Value{});
    for (MacroState& state : macro_state_) {
        std::fill(state.array.begin(), state.array.end(), Value{});
        for (auto& port : state.dout) std::fill(port.begin(), port.end(), Value{});
        state.all_unknown = AllLanes;
    }
    for (int net : m.constant_nets) values_[net] = uniform(m.design.nets[net].constant);
    detected_ = 0;

    // Reset pulse
    apply_inputs(1, 0, 0, nullptr);
    for (int net : m.scan_in) values_[net] = uniform(0);
    evaluate(false);
    record(false);
}

void Machine::shift(const Pattern* load, int unloaded, Expected* expected, std::vector<Detection>* detections) {
    const Model& m = model_;
    const int length = m.shift_length;
    const int chain_count = static_cast<int>(m.chains.size());
    for (int t = 0; t < length; ++t) {
        apply_inputs(1, 1, 1, nullptr);
        for (int c = 0; c < chain_count; ++c) {
            const Chain& chain = m.chains[c];
            int size = static_cast<int>(chain.flops.size());
            int bit = 0;
            int position = length - 1 - t;
            if (load && position < size) bit = load->load[c][position] ^ (chain.inverted[position] ? 1 : 0);
            values_[m.scan_in[c]] = uniform(bit);
        }
        evaluate(trace == nullptr);
        record(true);
        if (unloaded >= 0)
            for (int c = 0; c < chain_count; ++c)
                strobe(m.scan_out[c], unloaded, t, expected ? &expected->unload[unloaded][c][t] : nullptr, detections);
        phase_two(true, true);
        }
}

void Machine::capture_cycle(const Pattern& pattern, int index, Expected* expected, std::vector<Detection>* detections) {
    const Model& m = model_;
    int rst_core = pattern.kind == Pattern::Reset ? pattern.rst_core : 1;
    int rst_axi = pattern.kind == Pattern::Reset ? pattern.rst_axi : 1;
    apply_inputs(0, rst_core, rst_axi, &pattern.inputs);
    for (int net : m.scan_in) values_[net] = uniform(0);
    evaluate(false);
    record(pattern.kind == Pattern::Clock);
    for (size_t o = 0; o < m.outputs.size(); ++o)
        strobe(m.outputs[o], index, -1, expected ? &expected->outputs[index][o] : nullptr, detections);
    if (pattern.kind == Pattern::Clock) phase_two(true, true);
}

void Machine::run(const std::vector<Pattern>& patterns, Expected* expected, std::vector<Detection>* detections) {
    const Model& m = model_;
    if (detections) detections->assign(Lanes, Detection{});
    if (expected) {
        expected->unload.assign(patterns.size(), std::vector<std::string>(m.chains.size(), std::string(m.shift_length, 'X')));
        expected->outputs.assign(patterns.size(), std::string(m.outputs.size(), 'X'));
    }
    const Word faults = active_ & ~Word(1);
    begin();
    for (size_t p = 0; p <= patterns.size(); ++p) {
        const Pattern* load = p < patterns.size() ? &patterns[p] : nullptr;
        shift(load, static_cast<int>(p) - 1, expected, detections);
        if (!load) break;
        if (!expected && faults && (detected_ & faults) == faults) break;
        capture_cycle(*load, static_cast<int>(p), expected, detections);
    }
}

void Machine::load_constants() {
    for (int net : model_.constant_nets) values_[net] = uniform(model_.design.nets[net].constant);
}

// Moves one machine's whole state, lane from of other, into lane to.
void Machine::copy_lane(const Machine& other, int from, int to) {
    auto move = [from, to](Value& target, const Value& source) {
        Word bit = Word(1) << to;
        target.lo = (target.lo & ~bit) | (((source.lo >> from) & 1) << to);
        target.hi = (target.hi & ~bit) | (((source.hi >> from) & 1) << to);
    };
    for (size_t f = 0; f < flop_state_.size(); ++f) move(flop_state_[f], other.flop_state_[f]);
    for (size_t g = 0; g < gate_state_.size(); ++g) move(gate_state_[g], other.gate_state_[g]);
    for (size_t m = 0; m < macro_state_.size(); ++m) {
        MacroState& target = macro_state_[m];
        const MacroState& source = other.macro_state_[m];
        Word bit = Word(1) << to;
        bool unknown = source.all_unknown >> from & 1;
        target.all_unknown = (target.all_unknown & ~bit) | (unknown ? bit : 0);
        if (!unknown)
            for (size_t k = 0; k < target.array.size(); ++k) move(target.array[k], source.array[k]);
        for (size_t p = 0; p < target.dout.size(); ++p)
            for (size_t b = 0; b < target.dout[p].size(); ++b) move(target.dout[p][b], source.dout[p][b]);
    }
}

}  // namespace atpg
