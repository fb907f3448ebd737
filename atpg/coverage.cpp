// ---------------------------------------------------------------
// coverage.cpp  fault simulation of a sample and its classes
// ---------------------------------------------------------------
#include "coverage.h"

#include <atomic>
#include <cmath>
#include <exception>
#include <functional>
#include <mutex>
#include <random>
#include <thread>

namespace atpg {

namespace {

// Runs work on the threads and passes the first exception on.
void run_threads(int threads, const std::function<void()>& work) {
    std::mutex mutex;
    std::exception_ptr failure;
    auto guarded = [&]() {
        try {
            work();
        } catch (...) {
            std::lock_guard<std::mutex> lock(mutex);
            if (!failure) failure = std::current_exception();
        }
    };
    std::vector<std::thread> pool;
    for (int t = 1; t < threads; ++t) pool.emplace_back(guarded);
    guarded();
    for (auto& thread : pool) thread.join();
    if (failure) std::rethrow_exception(failure);
}

}  // namespace

std::vector<Detection> simulate_faults(const Model& model, const std::vector<Pattern>& patterns, const std::vector<Fault>& faults,
                                       int threads, Expected* expected) {
    const int per_group = Lanes - 1;
    std::vector<Detection> result(faults.size());
    struct Group {
        std::unique_ptr<Machine> machine;
        std::vector<int> faults;        // lane k + 1 holds faults[k]
        std::vector<Detection> detections;
    };
    std::vector<Group> groups;
    if (expected) {
        expected->unload.assign(patterns.size(), std::vector<std::string>(model.chains.size(), std::string(model.shift_length, 'X')));
        expected->outputs.assign(patterns.size(), std::string(model.outputs.size(), 'X'));
    }
    for (size_t begin = 0; begin < std::max<size_t>(faults.size(), expected ? 1 : 0); begin += per_group) {
        Group group;
        group.machine = std::make_unique<Machine>(model);
        std::vector<Fault> list;
        for (size_t k = begin; k < std::min(faults.size(), begin + per_group); ++k) {
            group.faults.push_back(static_cast<int>(k));
            list.push_back(faults[k]);
        }
        group.machine->set_faults(list);
        groups.push_back(std::move(group));
    }
    auto parallel = [&](const std::function<void(Group&)>& work) {
        std::atomic<size_t> next{0};
        auto worker = [&]() {
            for (size_t g; (g = next++) < groups.size();) work(groups[g]);
        };
        run_threads(threads, worker);
    };
    parallel([](Group& group) { group.machine->begin(); });

    // Patterns in epochs; between epochs the machines still holding
    // undetected faults are packed together, each lane with its state.
    const size_t epoch = 4;
    for (size_t first = 0; first <= patterns.size() && !groups.empty(); first += epoch) {
        size_t last = std::min(patterns.size() + 1, first + epoch);
        // The first group's lane 0 records the fault-free strobes.
        Group* recorder = expected ? &groups[0] : nullptr;
        parallel([&](Group& group) {
            group.detections.assign(Lanes, Detection{});
            Expected* record = &group == recorder ? expected : nullptr;
            for (size_t p = first; p < last; ++p) {
                const Pattern* load = p < patterns.size() ? &patterns[p] : nullptr;
                group.machine->shift(load, static_cast<int>(p) - 1, record, &group.detections);
                if (load) group.machine->capture_cycle(*load, static_cast<int>(p), record, &group.detections);
            }
        });
        std::vector<std::pair<int, int>> live;   // group, lane
        for (size_t g = 0; g < groups.size(); ++g)
            for (size_t k = 0; k < groups[g].faults.size(); ++k) {
                const Detection& found = groups[g].detections[k + 1];
                if (found.pattern >= 0) result[groups[g].faults[k]] = found;
                else live.push_back({static_cast<int>(g), static_cast<int>(k + 1)});
            }
        size_t needed = std::max<size_t>((live.size() + per_group - 1) / per_group, expected ? 1 : 0);
        if (needed == groups.size()) continue;
        std::vector<Group> packed;
        for (size_t begin = 0; begin < std::max<size_t>(live.size(), expected ? 1 : 0); begin += per_group) {
            Group group;
            group.machine = std::make_unique<Machine>(model);
            Machine& machine = *group.machine;
            machine.copy_lane(*groups[0].machine, 0, 0);
            std::vector<Fault> list;
            for (size_t k = begin; k < std::min(live.size(), begin + per_group); ++k) {
                auto [g, lane] = live[k];
                machine.copy_lane(*groups[g].machine, lane, static_cast<int>(k - begin + 1));
                int fault = groups[g].faults[lane - 1];
                group.faults.push_back(fault);
                list.push_back(faults[fault]);
            }
            machine.set_faults(list);
            machine.load_constants();
            packed.push_back(std::move(group));
        }
        groups.swap(packed);
    }
    return result;
}

namespace {

// Random patterns on the same frame as a check on a proof: a detection
// means the proof is wrong.
bool refuted(const Frame& frame, const Fault& fault, uint64_t seed) {
    PatternSimulator simulator(frame);
    std::mt19937_64 random(seed);
    std::vector<Word> ones(frame.controls.size()), known(frame.controls.size(), AllLanes);
    for (int batch = 0; batch < 64; ++batch) {
        for (auto& word : ones) word = random();
        simulator.simulate(ones, known);
        if (simulator.detect(fault, AllLanes)) return true;
    }
    return false;
}

}  // namespace

void prove_redundant(const Model& model, const std::vector<Fault>& faults, std::vector<FaultResult>& results, const ProofOptions& options) {
    FrameOptions relaxed;
    relaxed.kind = FrameOptions::Relaxed;
    relaxed.test_mode_free = true;
    relaxed.sram_free = true;
    Frame frame(model, relaxed);
    std::atomic<size_t> next{0};
    auto work = [&]() {
        Podem podem(frame);
        for (size_t k; (k = next++) < faults.size();) {
            if (results[k].value != FaultClass::Undetected) continue;
            if (frame.sites(faults[k]).empty()) {
                results[k].value = FaultClass::Redundant;
                results[k].cause = "the pin drives nothing that is observed (empty cone)";
            } else if (podem.run(faults[k], {}, options.backtrack_limit) == Podem::Untestable) {
                if (refuted(frame, faults[k], k + 1)) throw Error("random patterns detect a fault that PODEM proved redundant");
                results[k].value = FaultClass::Redundant;
                results[k].cause = "no test with SRAM ports, test_mode and scan_en free (exhaustive PODEM)";
            }
        }
    };
    run_threads(options.threads, work);
}

void classify(const Model& model, const std::vector<Fault>& faults, std::vector<FaultResult>& results, const ProofOptions& options) {
    FrameOptions relaxed;
    relaxed.kind = FrameOptions::Relaxed;
    relaxed.test_mode_free = true;
    relaxed.sram_free = true;
    FrameOptions closed;
    closed.kind = FrameOptions::Relaxed;
    FrameOptions sram_only;
    sram_only.kind = FrameOptions::Relaxed;
    sram_only.sram_free = true;
    FrameOptions capture;
    Frame free_frame(model, relaxed);
    Frame closed_frame(model, closed);
    Frame sram_frame(model, sram_only);
    Frame capture_frame(model, capture);

    std::vector<size_t> open;
    for (size_t k = 0; k < faults.size(); ++k)
        if (results[k].value == FaultClass::Undetected) open.push_back(k);
    std::atomic<size_t> next{0};
    auto work = [&]() {
        Podem free_podem(free_frame), closed_podem(closed_frame), sram_podem(sram_frame), capture_podem(capture_frame);
        const std::vector<int8_t> none;
        for (;;) {
            size_t index = next++;
            if (index >= open.size()) break;
            size_t k = open[index];
            const Fault& fault = faults[k];
            FaultResult& result = results[k];
            if (free_frame.sites(fault).empty()) {
                result.value = FaultClass::Redundant;
                result.cause = "the pin drives nothing that is observed (empty cone)";
                continue;
            }
            auto free_result = free_podem.run(fault, none, options.backtrack_limit);
            if (free_result == Podem::Untestable) {
                if (refuted(free_frame, fault, k + 1)) throw Error("random patterns detect a fault that PODEM proved redundant");
                result.value = FaultClass::Redundant;
                result.cause = "no test with SRAM ports, test_mode and scan_en free (exhaustive PODEM)";
                continue;
            }
            auto closed_result = closed_frame.sites(fault).empty() ? Podem::Untestable : closed_podem.run(fault, none, options.backtrack_limit);
            if (closed_result == Podem::Untestable) {
                if (!closed_frame.sites(fault).empty() && refuted(closed_frame, fault, k + 1))
                    throw Error("random patterns detect a fault that PODEM proved untestable with test_mode 1 and the SRAMs closed");
                result.value = FaultClass::Untestable;
                auto sram_result = sram_frame.sites(fault).empty() ? Podem::Untestable : sram_podem.run(fault, none, options.backtrack_limit);
                std::string witness = free_result == Podem::Detected ? "" : " (the relaxed search aborted)";
                if (sram_result == Podem::Detected)
                    result.cause = "excited or observed only through an SRAM" + witness;
                else if (sram_result == Podem::Untestable)
                    result.cause = "needs test_mode 0, which the protocol never gives" + witness;
                else
                    result.cause = "no test with test_mode 1 and the SRAMs closed; SRAM-only search aborted" + witness;
                continue;
            }
            result.value = FaultClass::Undetected;
            auto capture_result = capture_frame.sites(fault).empty() ? Podem::Untestable : capture_podem.run(fault, none, options.backtrack_limit);
            if (closed_result == Podem::Aborted)
                result.cause = "proof aborted after " + std::to_string(options.backtrack_limit) + " backtracks";
            else if (capture_result == Podem::Detected)
                result.cause = "a one-edge test exists in the capture frame; the pattern set misses it";
            else if (capture_result == Podem::Untestable)
                result.cause = "no one-edge test from a scan load (needs a flop off the chains, a latch state or a second edge)";
            else
                result.cause = "the capture-frame search aborted";
        }
    };
    run_threads(options.threads, work);
}

Wilson wilson_interval(double successes, double trials, double z) {
    Wilson interval;
    if (trials <= 0) return interval;
    double p = successes / trials;
    double z2 = z * z;
    double centre = p + z2 / (2 * trials);
    double spread = z * std::sqrt(p * (1 - p) / trials + z2 / (4 * trials * trials));
    double scale = 1 + z2 / trials;
    interval.low = (centre - spread) / scale;
    interval.high = (centre + spread) / scale;
    return interval;
}

}  // namespace atpg
