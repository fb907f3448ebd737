// ---------------------------------------------------------------
// generator.h  pattern generation on the capture frame
// ---------------------------------------------------------------
#pragma once

#include <cstdint>
#include <string>
#include <vector>

#include "faults.h"
#include "frame.h"

namespace atpg {

struct GeneratorOptions {
    uint64_t seed = 1;
    int threads = 1;
    int random_batches = 12;          // at most, of 64 patterns each
    int random_stop = 64;             // a batch must detect more faults than this
    int backtrack_limit = 256;
    int secondary_limit = 8;
    int secondary_tries = 1000;
    int max_patterns = 100000;
    int streams = 8;
    bool deterministic = true;
    bool compact = true;
};

struct GeneratorReport {
    size_t targets = 0;
    size_t detected = 0;
    size_t untestable = 0;            // proved in the capture frame
    size_t aborted = 0;
    size_t random_patterns = 0;
    size_t deterministic_patterns = 0;
    size_t reset_patterns = 0;
    size_t final_patterns = 0;
    double seconds = 0;
};

// Builds the pattern set from the given targets; the fault sample of the
// coverage run is never among the inputs.
std::vector<Pattern> generate_patterns(const Model& model, const std::vector<Fault>& targets, const GeneratorOptions& options,
                                       GeneratorReport& report);

}  // namespace atpg
