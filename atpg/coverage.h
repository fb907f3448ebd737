// ---------------------------------------------------------------
// coverage.h  fault simulation of a sample and its classes
// ---------------------------------------------------------------
#pragma once

#include <string>
#include <vector>

#include "faults.h"
#include "frame.h"

namespace atpg {

struct ProofOptions {
    int backtrack_limit = 2000;
    int threads = 1;
};

struct FaultResult {
    FaultClass value = FaultClass::Undetected;
    std::string cause;
    Detection where;
};

// Runs the whole sequence once per group of 63 faults; groups go to the
// threads in a fixed order and each result depends on its fault alone.
// With expected given, the fault-free strobes are recorded on the way.
std::vector<Detection> simulate_faults(const Model& model, const std::vector<Pattern>& patterns, const std::vector<Fault>& faults,
                                       int threads, Expected* expected = nullptr);

// Faults with no test even with every SRAM port, test_mode and scan_en
// free are marked redundant; they need no simulation.
void prove_redundant(const Model& model, const std::vector<Fault>& faults, std::vector<FaultResult>& results, const ProofOptions& options);

// Classes of the faults that the simulation left undetected: a PODEM proof
// with SRAM ports, test_mode and scan_en free makes a fault redundant; a
// proof with test_mode at 1 and the SRAMs closed makes it untestable in
// this test; anything else stays undetected.
void classify(const Model& model, const std::vector<Fault>& faults, std::vector<FaultResult>& results, const ProofOptions& options);

struct Wilson {
    double low = 0;
    double high = 0;
};

Wilson wilson_interval(double successes, double trials, double z = 1.959964);

}  // namespace atpg
