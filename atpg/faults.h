// ---------------------------------------------------------------
// faults.h  stuck-at fault list, sampling and classes
// ---------------------------------------------------------------
#pragma once

#include <cstdint>
#include <string>
#include <vector>

#include "simulator.h"

namespace atpg {

enum class FaultClass { Detected, Untestable, Redundant, Undetected, Unused };

const char* class_name(FaultClass value);

struct FaultEntry {
    Fault fault;
    std::string instance;
    std::string pin;
};

// Every pin of every standard cell, stuck at 0 and 1, sorted by instance
// name, pin name and value (byte order).
std::vector<FaultEntry> fault_list(const Design& design);

std::string fault_name(const FaultEntry& entry);

// Partial Fisher-Yates shuffle on std::mt19937_64, with an unbiased draw
// by rejection, so that the sample is the same on every platform.
std::vector<size_t> draw_sample(size_t population, size_t count, uint64_t seed);

// Spare cells whose outputs drive nothing but other unused spare cells.
std::vector<char> unused_spares(const Design& design);

}  // namespace atpg
