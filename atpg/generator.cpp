// ---------------------------------------------------------------
// generator.cpp  random, deterministic and compacted pattern sets
// ---------------------------------------------------------------
#include "generator.h"

#include "coverage.h"

#include <algorithm>
#include <chrono>
#include <cstdio>
#include <random>
#include <thread>

namespace atpg {

namespace {

enum Status : uint8_t { Open, Found, Proved, Aborted };

struct Batch {
    std::vector<Word> ones;
    std::vector<Word> known;
    Word patterns = 0;
};

Batch controls_of(const Frame& frame, const std::vector<Pattern>& patterns, size_t begin, size_t count) {
    Batch batch;
    batch.ones.assign(frame.controls.size(), 0);
    batch.known.assign(frame.controls.size(), 0);
    for (size_t p = 0; p < count; ++p) {
        const Pattern& pattern = patterns[begin + p];
        Word bit = Word(1) << p;
        batch.patterns |= bit;
        for (size_t c = 0; c < frame.controls.size(); ++c) {
            const Control& control = frame.control_info[c];
            int value = -1;
            if (control.kind == Control::Load) value = pattern.load[control.chain][control.position];
            else if (control.kind == Control::Port) value = pattern.inputs[control.input];
            else if (control.kind == Control::Reset) value = control.input ? pattern.rst_axi : pattern.rst_core;
            if (value < 0) continue;
            batch.known[c] |= bit;
            if (value) batch.ones[c] |= bit;
        }
    }
    return batch;
}

// Detection masks of the listed faults, split over threads in fixed chunks.
std::vector<Word> simulate(const Frame& frame, const std::vector<Fault>& faults, const std::vector<int>& which, const Batch& batch,
                           int threads) {
    std::vector<Word> masks(which.size(), 0);
    threads = std::max(1, std::min<int>(threads, static_cast<int>(which.size() / 256) + 1));
    auto work = [&](int part) {
        PatternSimulator simulator(frame);
        simulator.simulate(batch.ones, batch.known);
        size_t begin = which.size() * part / threads;
        size_t end = which.size() * (part + 1) / threads;
        for (size_t k = begin; k < end; ++k) masks[k] = simulator.detect(faults[which[k]], batch.patterns);
    };
    std::vector<std::thread> pool;
    for (int t = 1; t < threads; ++t) pool.emplace_back(work, t);
    work(0);
    for (auto& thread : pool) thread.join();
    return masks;
}

Pattern random_pattern(const Model& model, std::mt19937_64& random) {
    Pattern pattern;
    pattern.load.resize(model.chains.size());
    for (size_t c = 0; c < model.chains.size(); ++c) {
        pattern.load[c].resize(model.chains[c].flops.size());
        for (auto& bit : pattern.load[c]) bit = random() & 1;
    }
    pattern.inputs.resize(model.free_inputs.size());
    for (auto& bit : pattern.inputs) bit = random() & 1;
    return pattern;
}

Pattern fill_cube(const Model& model, const Frame& frame, const std::vector<int8_t>& cube, std::mt19937_64& random) {
    Pattern pattern = random_pattern(model, random);
    for (size_t c = 0; c < frame.controls.size(); ++c) {
        if (cube[c] < 0 || cube[c] > 1) continue;
        const Control& control = frame.control_info[c];
        if (control.kind == Control::Load) pattern.load[control.chain][control.position] = cube[c];
        else if (control.kind == Control::Port) pattern.inputs[control.input] = cube[c];
    }
    return pattern;
}

double seconds_since(std::chrono::steady_clock::time_point start) {
    return std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
}

}  // namespace

std::vector<Pattern> generate_patterns(const Model& model, const std::vector<Fault>& targets, const GeneratorOptions& options,
                                       GeneratorReport& report) {
    auto start = std::chrono::steady_clock::now();
    FrameOptions capture_options;
    Frame frame(model, capture_options);
    FrameOptions reset_options;
    reset_options.reset_pulse = true;
    Frame reset_frame(model, reset_options);
    std::printf("generate: capture frame %zu nodes, %zu controls, %zu observed\n", frame.nodes.size(), frame.controls.size(),
                frame.observed.size());

    std::vector<uint8_t> status(targets.size(), Open);
    std::mt19937_64 random(options.seed);
    auto open_faults = [&]() {
        std::vector<int> list;
        for (size_t f = 0; f < targets.size(); ++f)
            if (status[f] == Open) list.push_back(static_cast<int>(f));
        return list;
    };

    // Reset pulses: both resets low on a random load and on its complement,
    // so that every flop holds a 1 once before a reset, then each reset
    // alone on another load and its complement.
    const int resets[4][2] = {{0, 0}, {0, 0}, {1, 0}, {0, 1}};
    std::vector<Pattern> reset_patterns;
    for (int k = 0; k < 4; ++k) {
        Pattern pattern = k % 2 ? reset_patterns.back() : random_pattern(model, random);
        if (k % 2)
            for (auto& chain : pattern.load)
                for (auto& bit : chain) bit ^= 1;
        pattern.kind = Pattern::Reset;
        pattern.rst_core = resets[k][0];
        pattern.rst_axi = resets[k][1];
        reset_patterns.push_back(pattern);
    }
    {
        Batch batch = controls_of(reset_frame, reset_patterns, 0, reset_patterns.size());
        std::vector<int> which = open_faults();
        auto masks = simulate(reset_frame, targets, which, batch, options.threads);
        size_t found = 0;
        for (size_t k = 0; k < which.size(); ++k)
            if (masks[k]) {
                status[which[k]] = Found;
                ++found;
            }
        std::printf("generate: %zu reset patterns detect %zu faults\n", reset_patterns.size(), found);
    }

    // Random patterns, kept where they detect new faults
    std::vector<Pattern> patterns;
    auto random_batch = [&](const std::vector<int8_t>* cube, const std::string& label) {
        std::vector<Pattern> batch_patterns;
        for (int p = 0; p < Lanes; ++p)
            batch_patterns.push_back(cube ? fill_cube(model, frame, *cube, random) : random_pattern(model, random));
        Batch batch = controls_of(frame, batch_patterns, 0, batch_patterns.size());
        std::vector<int> which = open_faults();
        auto masks = simulate(frame, targets, which, batch, options.threads);
        std::vector<std::pair<int, Word>> fresh;
        for (size_t k = 0; k < which.size(); ++k)
            if (masks[k]) fresh.push_back({which[k], masks[k]});
        size_t found = fresh.size();
        // Greedy cover of the new detections
        std::vector<std::pair<int, Word>> rest = fresh;
        size_t kept = 0;
        while (!rest.empty()) {
            int count[Lanes] = {0};
            for (auto& [fault, mask] : rest)
                for (Word bits = mask; bits; bits &= bits - 1) ++count[__builtin_ctzll(bits)];
            int best = 0;
            for (int p = 1; p < Lanes; ++p)
                if (count[p] > count[best]) best = p;
            patterns.push_back(batch_patterns[best]);
            ++kept;
            std::vector<std::pair<int, Word>> next;
            for (auto& entry : rest)
                if (!(entry.second >> best & 1)) next.push_back(entry);
            rest.swap(next);
        }
        for (auto& [fault, mask] : fresh) status[fault] = Found;
        std::printf("generate: %s detects %zu, keeps %zu, %zu open, %.1f s\n", label.c_str(), found, kept, which.size() - found,
                    seconds_since(start));
        std::fflush(stdout);
        return found;
    };
    for (int round = 0; round < options.random_batches; ++round)
        if (static_cast<int>(random_batch(nullptr, "random batch " + std::to_string(round))) <= options.random_stop) break;

    // Random fills of cubes that open clock gates: the registers behind a
    // gate only capture when its enable is 1, which random loads seldom give.
    {
        std::vector<int> enables;
        for (size_t k = 0; k < frame.nodes.size(); ++k)
            if (frame.is_observed[k] && frame.condition[k] >= 0) enables.push_back(frame.condition[k]);
        std::sort(enables.begin(), enables.end());
        enables.erase(std::unique(enables.begin(), enables.end()), enables.end());
        Podem podem(frame);
        std::vector<int> opened(enables.size(), 0);
        std::vector<char> impossible(enables.size(), 0);
        for (int cube_index = 0; cube_index < options.random_batches; ++cube_index) {
            // Gates opened least often come first
            std::vector<size_t> order(enables.size());
            for (size_t e = 0; e < enables.size(); ++e) order[e] = e;
            std::stable_sort(order.begin(), order.end(), [&](size_t a, size_t b) { return opened[a] < opened[b]; });
            std::vector<int8_t> cube(frame.controls.size(), -1);
            int count = 0;
            bool fresh_gate = false;
            for (size_t e : order) {
                if (impossible[e]) continue;
                auto result = podem.justify(enables[e], 1, cube, options.backtrack_limit);
                if (result == Podem::Detected) {
                    for (size_t c = 0; c < cube.size(); ++c)
                        if (podem.assignment()[c] != 2) cube[c] = podem.assignment()[c];
                    fresh_gate |= opened[e] == 0;
                    ++opened[e];
                    ++count;
                } else if (result == Podem::Untestable && count == 0) {
                    impossible[e] = 1;
                }
            }
            if (!count) break;
            size_t found = random_batch(&cube, "cube " + std::to_string(cube_index) + " with " + std::to_string(count) + " gates open");
            if (!fresh_gate && static_cast<int>(found) <= options.random_stop) break;
        }
    }
    report.random_patterns = patterns.size();

    // Faults that can disturb the shift are checked by simulating the reset
    // patterns' whole sequence; they stay first in the final set.
    {
        std::vector<char> shift_cell(model.design.instances.size(), 0);
        for (size_t n = 0; n < model.nodes.size(); ++n)
            if (model.shift_needed[n]) shift_cell[model.nodes[n].instance] = 1;
        for (int n : model.clock_nodes) shift_cell[model.nodes[n].instance] = 1;
        for (const FlopInfo& flop : model.flops) shift_cell[flop.instance] = 1;
        std::vector<int> which;
        std::vector<Fault> list;
        for (size_t f = 0; f < targets.size(); ++f)
            if (status[f] == Open && shift_cell[targets[f].instance]) {
                which.push_back(static_cast<int>(f));
                list.push_back(targets[f]);
            }
        auto detections = simulate_faults(model, reset_patterns, list, options.threads);
        size_t found = 0;
        for (size_t k = 0; k < which.size(); ++k)
            if (detections[k].pattern >= 0) {
                status[which[k]] = Found;
                ++found;
            }
        std::printf("generate: the reset patterns' sequence detects %zu of %zu open faults near the scan path, %.1f s\n", found, which.size(),
                    seconds_since(start));
    }

    // Deterministic top-up in fixed streams, so that the result does not
    // depend on the thread count.
    if (options.deterministic) {
        const int streams = options.streams;
        std::vector<std::unique_ptr<Podem>> engines;
        std::vector<std::mt19937_64> fills;
        std::vector<size_t> cursor(streams, 0);
        std::vector<std::vector<int>> owned(streams);
        // Faults behind the same clock gate go to the same cubes.
        std::vector<int> open = open_faults();
        std::vector<int> condition(open.size(), -1);
        {
            std::vector<std::thread> pool;
            int threads = std::max(1, options.threads);
            auto work = [&](int part) {
                Podem podem(frame);
                for (size_t k = part; k < open.size(); k += threads) condition[k] = podem.gate_condition(targets[open[k]]);
            };
            for (int t = 1; t < threads; ++t) pool.emplace_back(work, t);
            work(0);
            for (auto& thread : pool) thread.join();
        }
        std::vector<size_t> order(open.size());
        for (size_t k = 0; k < order.size(); ++k) order[k] = k;
        std::stable_sort(order.begin(), order.end(), [&](size_t a, size_t b) { return condition[a] < condition[b]; });
        for (size_t k = 0; k < order.size(); ++k) owned[k % streams].push_back(open[order[k]]);
        std::printf("generate: %zu open faults sorted by clock gate, %.1f s\n", open.size(), seconds_since(start));
        for (int s = 0; s < streams; ++s) {
            engines.push_back(std::make_unique<Podem>(frame));
            fills.emplace_back(options.seed * 1000003 + s + 1);
        }
        std::vector<uint8_t> tried(targets.size(), 0);
        std::vector<long> stats(streams * 6, 0);
        const int per_round = std::max(1, Lanes / streams);
        size_t produced = 0;
        for (int round = 0;; ++round) {
            std::vector<std::vector<Pattern>> made(streams);
            std::vector<std::vector<std::pair<int, uint8_t>>> verdicts(streams);
            auto work = [&](int s) {
                Podem& podem = *engines[s];
                std::vector<int8_t> empty(frame.controls.size(), -1);
                while (static_cast<int>(made[s].size()) < per_round && cursor[s] < owned[s].size()) {
                    int fault = owned[s][cursor[s]++];
                    if (status[fault] != Open) continue;
                    auto result = podem.run(targets[fault], empty, options.backtrack_limit);
                    tried[fault] = 1;
                    stats[s * 6 + result]++;
                    if (result == Podem::Untestable) { verdicts[s].push_back({fault, Proved}); continue; }
                    if (result == Podem::Aborted) { verdicts[s].push_back({fault, Aborted}); continue; }
                    std::vector<int8_t> cube(podem.assignment().begin(), podem.assignment().end());
                    for (auto& value : cube)
                        if (value == 2) value = -1;
                    int tries = 0;
                    for (size_t k = cursor[s]; k < owned[s].size() && tries < options.secondary_tries; ++k) {
                        int other = owned[s][k];
                        if (status[other] != Open) continue;
                        ++tries;
                        auto second = podem.run(targets[other], cube, options.secondary_limit);
                        stats[s * 6 + 3 + second]++;
                        if (second == Podem::Detected) {
                            for (size_t c = 0; c < cube.size(); ++c)
                                if (podem.assignment()[c] != 2) cube[c] = podem.assignment()[c];
                        }
                    }
                    made[s].push_back(fill_cube(model, frame, cube, fills[s]));
                }
            };
            std::vector<std::thread> pool;
            int threads = std::max(1, options.threads);
            for (int first = 0; first < streams; first += threads) {
                pool.clear();
                for (int s = first + 1; s < std::min(streams, first + threads); ++s) pool.emplace_back(work, s);
                work(first);
                for (auto& thread : pool) thread.join();
            }
            std::vector<Pattern> batch_patterns;
            for (int s = 0; s < streams; ++s) {
                for (auto& [fault, verdict] : verdicts[s]) status[fault] = verdict;
                batch_patterns.insert(batch_patterns.end(), made[s].begin(), made[s].end());
            }
            if (batch_patterns.empty()) break;
            Batch batch = controls_of(frame, batch_patterns, 0, batch_patterns.size());
            std::vector<int> which = open_faults();
            auto masks = simulate(frame, targets, which, batch, options.threads);
            size_t found = 0;
            for (size_t k = 0; k < which.size(); ++k)
                if (masks[k]) {
                    status[which[k]] = Found;
                    ++found;
                }
            // A primary target that the filled pattern misses would loop.
            for (int f : which)
                if (status[f] == Open && tried[f]) status[f] = Aborted;
            patterns.insert(patterns.end(), batch_patterns.begin(), batch_patterns.end());
            produced += batch_patterns.size();
            if (round % 10 == 0) {
                size_t proved = 0, aborted = 0;
                for (auto s : status) {
                    proved += s == Proved;
                    aborted += s == Aborted;
                }
                std::printf("generate: deterministic round %d, %zu patterns, %zu open, %zu proved, %zu aborted, %.1f s\n", round,
                            produced, which.size() - found, proved, aborted, seconds_since(start));
                std::fflush(stdout);
            }
            if (static_cast<int>(patterns.size()) >= options.max_patterns) break;
        }
        long sum[6] = {0};
        for (int s = 0; s < streams; ++s)
            for (int k = 0; k < 6; ++k) sum[k] += stats[s * 6 + k];
        std::printf("generate: PODEM targets %ld found, %ld proved, %ld aborted; added to cubes %ld found, %ld refused, %ld aborted\n",
                    sum[0], sum[1], sum[2], sum[3], sum[4], sum[5]);
        report.deterministic_patterns = produced;
    }

    // Compaction: in a pass over the patterns in some order, a pattern stays
    // only if it is the first one to detect some fault. Reverse, forward and
    // reverse again.
    if (options.compact && !patterns.empty()) {
        std::vector<int> found_faults;
        for (size_t f = 0; f < targets.size(); ++f)
            if (status[f] == Found) found_faults.push_back(static_cast<int>(f));
        for (int pass = 0; pass < 3; ++pass) {
            std::vector<size_t> order(patterns.size());
            for (size_t k = 0; k < order.size(); ++k) order[k] = pass == 1 ? k : order.size() - 1 - k;
            std::vector<int> alive = found_faults;
            std::vector<int> credit(patterns.size(), 0);
            for (size_t begin = 0; begin < order.size() && !alive.empty(); begin += Lanes) {
                size_t count = std::min<size_t>(Lanes, order.size() - begin);
                std::vector<Pattern> chunk;
                for (size_t k = 0; k < count; ++k) chunk.push_back(patterns[order[begin + k]]);
                Batch batch = controls_of(frame, chunk, 0, count);
                auto masks = simulate(frame, targets, alive, batch, options.threads);
                std::vector<int> next;
                for (size_t k = 0; k < alive.size(); ++k) {
                    if (masks[k]) credit[order[begin + __builtin_ctzll(masks[k])]]++;
                    else next.push_back(alive[k]);
                }
                alive.swap(next);
            }
            std::vector<Pattern> kept;
            for (size_t p = 0; p < patterns.size(); ++p)
                if (credit[p]) kept.push_back(patterns[p]);
            std::printf("generate: compaction pass %d keeps %zu of %zu patterns\n", pass + 1, kept.size(), patterns.size());
            patterns.swap(kept);
        }
    }

    std::vector<Pattern> result = reset_patterns;
    result.insert(result.end(), patterns.begin(), patterns.end());
    report.targets = targets.size();
    for (auto s : status) {
        report.detected += s == Found;
        report.untestable += s == Proved;
        report.aborted += s == Aborted;
    }
    report.reset_patterns = reset_patterns.size();
    report.final_patterns = result.size();
    report.seconds = seconds_since(start);
    return result;
}

}  // namespace atpg
