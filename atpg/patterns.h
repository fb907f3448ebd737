// ---------------------------------------------------------------
// patterns.h  pattern view for the tester and the coverage run
// ---------------------------------------------------------------
#pragma once

#include <string>
#include <vector>

#include "simulator.h"

namespace atpg {

struct View {
    std::vector<Pattern> patterns;
    Expected expected;
    std::string netlist;
    std::string seed;
};

constexpr double TesterPeriodNs = 40.0;

// Tester cycles of the whole sequence: the reset cycle, L shift cycles and
// one capture cycle per pattern, and the last unload.
long tester_cycles(const Model& model, size_t patterns);

void write_view(const std::string& path, const Model& model, const View& view);

// Reads a view and checks that its chains, inputs and outputs are the
// model's; any unparsed line fails.
View read_view(const std::string& path, const Model& model);

}  // namespace atpg
