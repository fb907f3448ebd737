// ---------------------------------------------------------------
// faults.cpp  stuck-at fault list, sampling and unused spares
// ---------------------------------------------------------------
#include "faults.h"

#include <algorithm>
#include <numeric>
#include <random>

namespace atpg {

const char* class_name(FaultClass value) {
    switch (value) {
        case FaultClass::Detected: return "detected";
        case FaultClass::Untestable: return "untestable";
        case FaultClass::Redundant: return "redundant";
        case FaultClass::Undetected: return "undetected";
        case FaultClass::Unused: return "unused";
    }
    return "?";
}

std::vector<FaultEntry> fault_list(const Design& design) {
    std::vector<FaultEntry> list;
    for (size_t i = 0; i < design.instances.size(); ++i) {
        const Instance& inst = design.instances[i];
        if (inst.type->kind == CellKind::Macro) continue;
        for (size_t p = 0; p < inst.type->pins.size(); ++p)
            for (int value = 0; value < 2; ++value) {
                FaultEntry entry;
                entry.fault = {static_cast<int>(i), static_cast<int>(p), value};
                entry.instance = inst.name;
                entry.pin = inst.type->pins[p].name;
                list.push_back(entry);
            }
    }
    std::sort(list.begin(), list.end(), [](const FaultEntry& a, const FaultEntry& b) {
        if (a.instance != b.instance) return a.instance < b.instance;
        if (a.pin != b.pin) return a.pin < b.pin;
        return a.fault.value < b.fault.value;
    });
    return list;
}

std::string fault_name(const FaultEntry& entry) {
    return entry.instance + "/" + entry.pin + " stuck-at-" + std::to_string(entry.fault.value);
}

std::vector<size_t> draw_sample(size_t population, size_t count, uint64_t seed) {
    if (count > population) throw Error("the sample is larger than the fault list");
    std::mt19937_64 generator(seed);
    std::vector<size_t> index(population);
    std::iota(index.begin(), index.end(), 0);
    for (size_t i = 0; i < count; ++i) {
        uint64_t range = population - i;
        uint64_t limit = (~uint64_t(0) / range) * range;
        uint64_t draw;
        do draw = generator(); while (draw >= limit);
        std::swap(index[i], index[i + draw % range]);
    }
    index.resize(count);
    return index;
}

std::vector<char> unused_spares(const Design& design) {
    std::vector<char> unused(design.instances.size(), 0);
    for (size_t i = 0; i < design.instances.size(); ++i) unused[i] = design.instances[i].spare && design.instances[i].type->kind != CellKind::Macro;
    for (bool changed = true; changed;) {
        changed = false;
        for (size_t i = 0; i < design.instances.size(); ++i) {
            if (!unused[i]) continue;
            const Instance& inst = design.instances[i];
            bool drives = false;
            for (size_t p = 0; p < inst.type->pins.size() && !drives; ++p) {
                if (inst.type->pins[p].direction != PinDirection::Output) continue;
                for (int net : inst.nets[p]) {
                    if (net < 0) continue;
                    const Net& n = design.nets[net];
                    if (!n.output_ports.empty()) drives = true;
                    for (const PinRef& load : n.loads)
                        if (!unused[load.instance]) drives = true;
                }
            }
            if (drives) {
                unused[i] = 0;
                changed = true;
            }
        }
    }
    return unused;
}

}  // namespace atpg
