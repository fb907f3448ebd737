// ---------------------------------------------------------------
// main.cpp  command line of the stuck-at pattern generator
// ---------------------------------------------------------------
#include <algorithm>
#include <chrono>
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <iterator>
#include <map>
#include <regex>
#include <set>
#include <sstream>

#include "coverage.h"
#include "faults.h"
#include "generator.h"
#include "library.h"
#include "netlist.h"
#include "patterns.h"
#include "simulator.h"

using namespace atpg;

namespace {

struct Options {
    std::map<std::string, std::string> values;
    std::set<std::string> used;

    std::string get(const std::string& key, const std::string& fallback = "") {
        used.insert(key);
        auto it = values.find(key);
        return it == values.end() ? fallback : it->second;
    }
    std::string need(const std::string& key) {
        used.insert(key);
        auto it = values.find(key);
        if (it == values.end()) throw Error("missing option --" + key);
        return it->second;
    }
    long number(const std::string& key, long fallback) {
        std::string text = get(key, std::to_string(fallback));
        size_t end = 0;
        long value = std::stol(text, &end);
        if (end != text.size()) throw Error("--" + key + " takes a number, not " + text);
        return value;
    }
    void check_all_used() const {
        for (auto& [key, value] : values)
            if (!used.count(key)) throw Error("unknown option --" + key);
    }
};

using Clock = std::chrono::steady_clock;

double seconds_since(Clock::time_point start) { return std::chrono::duration<double>(Clock::now() - start).count(); }

std::string kit_path(const std::string& relative) {
    const char* root = std::getenv("PDK_ROOT");
    if (!root || !*root) throw Error("PDK_ROOT is not set");
    return std::string(root) + "/ihp-sg13g2/libs.ref/" + relative;
}

// SRAM macros of the parts: the product's three and the deep-memory
// derivative's two
const char* const kit_macros[] = {"RM_IHPSG13_1P_512x64_c2_bm_bist",  "RM_IHPSG13_1P_256x32_c2_bm_bist",
                                  "RM_IHPSG13_2P_256x32_c2_bm_bist",  "RM_IHPSG13_1P_1024x64_c2_bm_bist",
                                  "RM_IHPSG13_1P_512x32_c2_bm_bist"};

void read_macros(Library& library) {
    for (const char* macro : kit_macros) library.read_macro(kit_path(std::string("sg13g2_sram/verilog/") + macro + ".v"), macro);
}

struct Part {
    Library library;
    Design design;
    std::vector<Chain> chains;
    std::unique_ptr<Model> model;
};

void load(Options& options, Part& part) {
    auto start = Clock::now();
    part.library.read_liberty(options.get("liberty", kit_path("sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib")));
    read_macros(part.library);
    part.design.read_verilog(options.need("netlist"), part.library);
    part.chains = trace_chains(part.design, read_chain_report(options.need("chains")));
    part.model = std::make_unique<Model>(part.design, part.chains);
    const Model& model = *part.model;
    std::printf("netlist: %zu cells, %zu flops (%zu on %zu chains, shift %d), %zu clock gates, %zu SRAMs, read in %.1f s\n",
                part.design.instances.size(), model.flops.size(),
                static_cast<size_t>(std::count_if(model.flops.begin(), model.flops.end(), [](const FlopInfo& f) { return f.chain >= 0; })),
                part.chains.size(), model.shift_length, model.gate_nodes.size(), model.macros.size(), seconds_since(start));
    for (const Chain& chain : part.chains)
        std::printf("chain %d: %zu flops on %s, %s to %s\n", chain.index, chain.flops.size(), chain.clock.c_str(),
                    part.design.instances[chain.flops.front()].name.c_str(), part.design.instances[chain.flops.back()].name.c_str());
}

int parse_threads(Options& options) {
    long threads = options.number("threads", 1);
    if (threads < 1 || threads > 64) throw Error("--threads takes 1 to 64");
    return static_cast<int>(threads);
}

// ---------------------------------------------------------------
// Pattern generation
// ---------------------------------------------------------------
int command_generate(Options& options) {
    auto start = Clock::now();
    Part part;
    load(options, part);
    const Model& model = *part.model;
    GeneratorOptions settings;
    settings.seed = std::stoull(options.need("seed"));
    settings.threads = parse_threads(options);
    settings.random_batches = static_cast<int>(options.number("random-batches", settings.random_batches));
    settings.max_patterns = static_cast<int>(options.number("max-patterns", settings.max_patterns));
    settings.backtrack_limit = static_cast<int>(options.number("backtrack-limit", settings.backtrack_limit));
    settings.deterministic = options.number("deterministic", 1) != 0;
    settings.secondary_tries = static_cast<int>(options.number("secondary-tries", settings.secondary_tries));
    std::string out = options.need("out");
    long target_count = options.number("targets", 0);
    options.check_all_used();

    auto faults = fault_list(part.design);
    auto unused = unused_spares(part.design);
    std::vector<Fault> targets;
    std::vector<size_t> chosen;
    if (target_count > 0) {
        // A draw of the generator's own, from its own seed
        chosen = draw_sample(faults.size(), static_cast<size_t>(target_count), settings.seed ^ 0x9e3779b97f4a7c15ULL);
        std::sort(chosen.begin(), chosen.end());
    } else {
        for (size_t k = 0; k < faults.size(); ++k) chosen.push_back(k);
    }
    size_t unused_faults = 0;
    for (auto& entry : faults) unused_faults += unused[entry.fault.instance];
    for (size_t k : chosen)
        if (!unused[faults[k].fault.instance]) targets.push_back(faults[k].fault);
    std::printf("faults: %zu in the list, %zu on unused spares, %zu targets\n", faults.size(), unused_faults, targets.size());

    GeneratorReport report;
    View view;
    view.patterns = generate_patterns(model, targets, settings, report);
    view.netlist = options.need("netlist");
    view.seed = std::to_string(settings.seed);
    auto simulation = Clock::now();
    Machine good(model);
    good.run(view.patterns, &view.expected, nullptr);
    size_t known = 0, total = 0;
    for (auto& pattern : view.expected.unload)
        for (auto& chain : pattern) {
            total += chain.size();
            known += static_cast<size_t>(std::count_if(chain.begin(), chain.end(), [](char c) { return c != 'X'; }));
        }
    write_view(out, model, view);
    long cycles = tester_cycles(model, view.patterns.size());
    std::printf("generate: capture frame detects %zu of %zu targets (%.2f %%), %zu proved undetectable there, %zu aborted\n", report.detected,
                report.targets, 100.0 * report.detected / std::max<size_t>(1, report.targets), report.untestable, report.aborted);
    std::printf("generate: %zu patterns (%zu reset, %zu random kept, %zu deterministic before compaction)\n", report.final_patterns,
                report.reset_patterns, report.random_patterns, report.deterministic_patterns);
    std::printf("generate: unload bits known %zu of %zu; expected values in %.1f s\n", known, total, seconds_since(simulation));
    std::printf("generate: %ld tester cycles, %.3f ms at 25 MHz\n", cycles, cycles * TesterPeriodNs * 1e-6);
    std::printf("generate: wrote %s in %.1f s\n", out.c_str(), seconds_since(start));
    return 0;
}

// ---------------------------------------------------------------
// Coverage
// ---------------------------------------------------------------
std::vector<size_t> read_fault_file(const std::string& path, const std::vector<FaultEntry>& faults) {
    std::map<std::string, size_t> index;
    for (size_t k = 0; k < faults.size(); ++k)
        index[faults[k].instance + " " + faults[k].pin + " " + std::to_string(faults[k].fault.value)] = k;
    std::ifstream in(path);
    if (!in) throw Error("cannot read " + path);
    std::vector<size_t> list;
    std::string line;
    int number = 0;
    while (std::getline(in, line)) {
        ++number;
        if (line.empty() || line[0] == '#') continue;
        std::istringstream fields(line);
        std::string instance, pin, value, rest;
        if (!(fields >> instance >> pin >> value) || (fields >> rest))
            throw Error(path + " line " + std::to_string(number) + ": expected 'instance pin value'");
        auto it = index.find(instance + " " + pin + " " + value);
        if (it == index.end()) throw Error(path + " line " + std::to_string(number) + ": no such fault " + line);
        list.push_back(it->second);
    }
    if (list.empty()) throw Error(path + ": no faults");
    return list;
}

std::string where_detected(const Model& model, const Detection& where, const std::vector<Pattern>& patterns) {
    std::string text = "pattern " + std::to_string(where.pattern);
    if (patterns[where.pattern].kind == Pattern::Reset) text += " (reset)";
    if (where.cycle < 0) {
        for (size_t o = 0; o < model.outputs.size(); ++o)
            if (model.outputs[o] == where.net) return text + ", output " + model.output_names[o] + " in the capture cycle";
        return text + ", an output in the capture cycle";
    }
    for (size_t c = 0; c < model.scan_out.size(); ++c)
        if (model.scan_out[c] == where.net) return text + ", scan_out[" + std::to_string(c) + "] in unload cycle " + std::to_string(where.cycle);
    return text + ", unload cycle " + std::to_string(where.cycle);
}

int command_coverage(Options& options) {
    auto start = Clock::now();
    Part part;
    load(options, part);
    const Model& model = *part.model;
    const Design& design = part.design;
    int threads = parse_threads(options);
    uint64_t seed = std::stoull(options.need("seed"));
    size_t sample_size = static_cast<size_t>(options.number("sample", 2000));
    std::string faults_path = options.get("faults");
    bool proofs = options.number("proofs", 1) != 0;
    ProofOptions proof_options;
    proof_options.threads = threads;
    proof_options.backtrack_limit = static_cast<int>(options.number("backtrack-limit", proof_options.backtrack_limit));
    std::string view_path = options.need("view");
    std::string report_path = options.get("report");
    double pass_lower = std::stod(options.get("pass-lower", "95"));
    options.check_all_used();

    auto faults = fault_list(design);
    auto unused = unused_spares(design);
    size_t unused_faults = 0;
    for (auto& entry : faults) unused_faults += unused[entry.fault.instance];
    std::vector<size_t> sample = faults_path.empty() ? draw_sample(faults.size(), sample_size, seed) : read_fault_file(faults_path, faults);
    std::sort(sample.begin(), sample.end());

    // Faults the report shows by kind
    std::vector<char> sram_net(design.nets.size(), 0), clock_net(design.nets.size(), 0);
    for (size_t n = 0; n < design.nets.size(); ++n)
        for (const PinRef& load : design.nets[n].loads)
            if (design.instances[load.instance].type->kind == CellKind::Macro) sram_net[n] = 1;
    clock_net[model.clk_core] = clock_net[model.clk_axi] = 1;
    for (int node : model.clock_nodes) clock_net[model.nodes[node].output_net] = 1;
    auto pin_net = [&](const Fault& fault) { return design.instances[fault.instance].nets[fault.pin][0]; };
    auto is_output = [&](const Fault& fault) {
        return design.instances[fault.instance].type->pins[fault.pin].direction == PinDirection::Output;
    };
    auto sram_input = [&](const Fault& fault) { return pin_net(fault) >= 0 && sram_net[pin_net(fault)] && is_output(fault); };
    auto clock_pin = [&](const Fault& fault) { return pin_net(fault) >= 0 && clock_net[pin_net(fault)]; };
    // The synchronizer side of a reset bypass: the first gate that a
    // synchronizer's last stage, or the last delay flop after it, reaches
    // through buffers, its scan link aside
    std::set<std::pair<int, int>> bypass_pins;
    for (const FlopInfo& flop : model.flops) {
        const std::string& name = design.instances[flop.instance].name;
        if (name.find("_reset.stage2_reset_n") == std::string::npos &&
            name.find("_reset.g_delay.delay2_reset_n") == std::string::npos) continue;
        std::vector<int> queue{flop.q};
        for (size_t k = 0; k < queue.size(); ++k) {
            if (queue[k] < 0) continue;
            for (const PinRef& load : design.nets[queue[k]].loads) {
                const Instance& inst = design.instances[load.instance];
                if (inst.type->kind != CellKind::Combinational) continue;
                uint64_t table = inst.type->functions.empty() ? 0 : inst.type->functions[0].table;
                if (inst.type->inputs.size() == 1 && (table == 1 || table == 2)) queue.push_back(inst.net(inst.type->outputs[0]));
                else bypass_pins.insert({load.instance, load.pin});
            }
        }
    }
    auto bypass_pin = [&](const Fault& fault) { return bypass_pins.count({fault.instance, fault.pin}) > 0; };

    // Where the sample holds none, faults of the full list show these kinds
    // outside the figures.
    const size_t sample_count = sample.size();
    bool has_sram = false, has_bypass = false;
    for (size_t k : sample) {
        has_sram |= sram_input(faults[k].fault);
        has_bypass |= bypass_pin(faults[k].fault);
    }
    for (size_t k = 0; k < faults.size(); ++k) {
        if (!has_sram && sram_input(faults[k].fault)) {
            sample.push_back(k);
            has_sram = true;
        }
    }
    if (!has_bypass)
        for (size_t k = 0; k < faults.size(); ++k)
            if (bypass_pin(faults[k].fault)) sample.push_back(k);

    // Proofs of redundancy
    View view = read_view(view_path, model);
    long cycles = tester_cycles(model, view.patterns.size());
    std::vector<FaultResult> results(sample.size());
    std::vector<Fault> sample_faults;
    for (size_t k : sample) sample_faults.push_back(faults[k].fault);
    for (size_t k = 0; k < sample.size(); ++k)
        if (unused[faults[sample[k]].fault.instance]) {
            results[k].value = FaultClass::Unused;
            results[k].cause = "spare cell whose outputs drive nothing";
        }
    auto t_proof = Clock::now();
    if (proofs) prove_redundant(model, sample_faults, results, proof_options);
    double proof_seconds = seconds_since(t_proof);

    // Fault simulation of all but the unused, with the view checked on the
    // way. Redundant faults are simulated too, as a check on the proofs.
    std::vector<Fault> simulated_faults;
    std::vector<size_t> simulated_index;
    for (size_t k = 0; k < sample.size(); ++k)
        if (results[k].value != FaultClass::Unused) {
            simulated_faults.push_back(sample_faults[k]);
            simulated_index.push_back(k);
        }
    auto t_sim = Clock::now();
    Expected simulated;
    auto detections = simulate_faults(model, view.patterns, simulated_faults, threads, &simulated);
    double sim_seconds = seconds_since(t_sim);
    size_t mismatches = 0;
    std::string first;
    for (size_t p = 0; p < view.patterns.size(); ++p) {
        for (size_t c = 0; c < model.chains.size(); ++c)
            for (int t = 0; t < model.shift_length; ++t)
                if (simulated.unload[p][c][t] != view.expected.unload[p][c][t]) {
                    if (!mismatches++)
                        first = "pattern " + std::to_string(p) + " unload " + std::to_string(c) + " cycle " + std::to_string(t) + ": view " +
                                view.expected.unload[p][c][t] + ", simulation " + simulated.unload[p][c][t];
                }
        for (size_t o = 0; o < model.outputs.size(); ++o)
            if (simulated.outputs[p][o] != view.expected.outputs[p][o]) {
                if (!mismatches++)
                    first = "pattern " + std::to_string(p) + " strobe " + model.output_names[o] + ": view " + view.expected.outputs[p][o] +
                            ", simulation " + simulated.outputs[p][o];
            }
    }
    std::printf("view: %zu patterns, %ld tester cycles, %.3f ms at 25 MHz; %zu strobes differ from the simulation\n", view.patterns.size(),
                cycles, cycles * TesterPeriodNs * 1e-6, mismatches);
    if (mismatches) {
        std::printf("coverage FAIL: the view differs from the simulation at %zu strobes; first at %s\n", mismatches, first.c_str());
        return 1;
    }
    for (size_t i = 0; i < simulated_index.size(); ++i) {
        size_t k = simulated_index[i];
        FaultResult& result = results[k];
        result.where = detections[i];
        if (detections[i].pattern >= 0) {
            if (result.value == FaultClass::Redundant)
                throw Error("the simulation detects " + fault_name(faults[sample[k]]) + ", which a proof called redundant");
            result.value = FaultClass::Detected;
            result.cause = where_detected(model, detections[i], view.patterns);
        } else if (result.value == FaultClass::Undetected) {
            result.cause = "not detected; no proof run";
        }
    }
    t_proof = Clock::now();
    if (proofs) classify(model, sample_faults, results, proof_options);
    proof_seconds += seconds_since(t_proof);

    // Figures
    std::map<FaultClass, size_t> count;
    for (size_t k = 0; k < sample_count; ++k) count[results[k].value]++;
    size_t detected = count[FaultClass::Detected];
    size_t judged = sample_count - count[FaultClass::Unused] - count[FaultClass::Redundant];
    Wilson interval = wilson_interval(static_cast<double>(detected), static_cast<double>(judged));
    std::ostringstream report;
    char line[512];
    report << "coverage: netlist " << options.need("netlist") << "\n";
    report << "coverage: view " << view_path << " (generator seed " << view.seed << ")\n";
    std::snprintf(line, sizeof line, "coverage: fault list %zu faults, %zu on unused spares\n", faults.size(), unused_faults);
    report << line;
    if (faults_path.empty())
        std::snprintf(line, sizeof line, "coverage: sample %zu faults drawn with seed %llu (mt19937_64, partial Fisher-Yates)\n", sample_count,
                      static_cast<unsigned long long>(seed));
    else
        std::snprintf(line, sizeof line, "coverage: %zu faults listed in %s\n", sample_count, faults_path.c_str());
    report << line;
    std::snprintf(line, sizeof line, "coverage: %zu patterns, %ld tester cycles, %.3f ms at 25 MHz\n", view.patterns.size(), cycles,
                  cycles * TesterPeriodNs * 1e-6);
    report << line;
    std::snprintf(line, sizeof line, "coverage: simulation %.1f s, proofs %.1f s, %d threads\n", sim_seconds, proof_seconds, threads);
    report << line;
    report << "\n";
    report << "class        faults\n";
    for (FaultClass value : {FaultClass::Detected, FaultClass::Untestable, FaultClass::Redundant, FaultClass::Undetected, FaultClass::Unused}) {
        std::snprintf(line, sizeof line, "%-12s %6zu\n", class_name(value), count[value]);
        report << line;
    }
    std::snprintf(line, sizeof line, "%-12s %6zu\n", "sample", sample_count);
    report << line << "\n";
    double test_coverage = judged ? 100.0 * detected / judged : 0;
    double fault_coverage = sample_count ? 100.0 * detected / sample_count : 0;
    std::snprintf(line, sizeof line, "test coverage   %.2f %% (%zu of %zu, the sample less unused and redundant)\n", test_coverage, detected, judged);
    report << line;
    std::snprintf(line, sizeof line, "fault coverage  %.2f %% (%zu of %zu)\n", fault_coverage, detected, sample_count);
    report << line;
    std::snprintf(line, sizeof line, "wilson 95 %%     %.2f %% to %.2f %%\n", 100 * interval.low, 100 * interval.high);
    report << line << "\n";

    // Examples per class
    auto describe = [&](size_t k) {
        return fault_name(faults[sample[k]]) + ": " + std::string(class_name(results[k].value)) + ", " + results[k].cause +
               (k >= sample_count ? " (outside the sample)" : "");
    };
    for (FaultClass value : {FaultClass::Detected, FaultClass::Untestable, FaultClass::Redundant, FaultClass::Undetected, FaultClass::Unused}) {
        int shown = 0;
        for (size_t k = 0; k < sample_count && shown < 5; ++k)
            if (results[k].value == value) {
                report << "example " << describe(k) << "\n";
                ++shown;
            }
    }
    report << "\n";

    // SRAM inputs, reset bypass and clock pins
    size_t sram_shown = 0, bypass_shown = 0, clock_shown = 0;
    for (size_t k = 0; k < sample.size(); ++k) {
        const Fault& fault = faults[sample[k]].fault;
        if (sram_input(fault) && sram_shown < 3) {
            report << "sram input " << describe(k) << "\n";
            ++sram_shown;
        }
        if (bypass_pin(fault)) {
            report << "reset bypass " << describe(k) << "\n";
            ++bypass_shown;
        }
    }
    for (size_t k = 0; k < sample_count; ++k)
        if (clock_pin(faults[sample[k]].fault)) {
            report << "clock pin " << describe(k) << "\n";
            ++clock_shown;
        }
    std::snprintf(line, sizeof line, "shown: %zu SRAM-input drivers, %zu reset-bypass pins, %zu sampled clock pins\n", sram_shown, bypass_shown,
                  clock_shown);
    report << line;

    bool pass = judged > 0 && interval.low * 100 >= pass_lower;
    if (!judged) report << "coverage FAIL: no faults left to judge once unused and redundant ones are taken out\n";
    else if (!pass) {
        std::snprintf(line, sizeof line, "coverage FAIL: the lower end of the Wilson interval is %.2f %%, below %.0f %%\n", 100 * interval.low,
                      pass_lower);
        report << line;
    } else {
        std::snprintf(line, sizeof line, "coverage PASS: the lower end of the Wilson interval is %.2f %%, at least %.0f %%\n",
                      100 * interval.low, pass_lower);
        report << line;
    }
    std::printf("%s", report.str().c_str());
    std::printf("coverage: run time %.1f s\n", seconds_since(start));
    if (!report_path.empty()) {
        std::ofstream out(report_path);
        out << report.str();
        // Every sampled fault with its class, for the record
        out << "\n";
        for (size_t k = 0; k < sample.size(); ++k) out << "fault " << describe(k) << "\n";
        if (!out) throw Error("cannot write " + report_path);
    }
    return pass ? 0 : 1;
}

// ---------------------------------------------------------------
// Self-tests
// ---------------------------------------------------------------
struct Checks {
    int passed = 0;
    int failed = 0;
    void expect(bool condition, const std::string& what) {
        if (condition) {
            ++passed;
        } else {
            ++failed;
            std::printf("selftest FAIL: %s\n", what.c_str());
        }
    }
};

// Every cell function of the library, for every three-valued input, against
// the exact value over all completions of the unknown inputs.
void check_kernels(const Library& library, Checks& checks) {
    int cells = 0;
    for (auto& [name, cell] : library.cells()) {
        if (cell.kind != CellKind::Combinational) continue;
        ++cells;
        for (const Function& function : cell.functions) {
            int n = function.inputs;
            int combinations = 1;
            for (int i = 0; i < n; ++i) combinations *= 3;
            bool same = true;
            for (int code = 0; code < combinations && same; ++code) {
                Value in[8];
                int rest = code, unknown = 0, known = 0;
                for (int i = 0; i < n; ++i) {
                    int digit = rest % 3;
                    rest /= 3;
                    in[i] = uniform(digit == 2 ? -1 : digit);
                    if (digit == 2) unknown |= 1 << i;
                    if (digit == 1) known |= 1 << i;
                }
                bool seen[2] = {false, false};
                for (int row = 0; row < (1 << n); ++row)
                    if ((row & ~unknown) == known) seen[function.table >> row & 1] = true;
                Value exact = uniform(seen[0] && seen[1] ? -1 : seen[1] ? 1 : 0);
                Value fast = evaluate_function(function, in);
                Value cubes = evaluate_cubes(function, in);
                same = fast.lo == exact.lo && fast.hi == exact.hi && cubes.lo == exact.lo && cubes.hi == exact.hi;
            }
            checks.expect(same, "three-valued function of " + name);
        }
    }
    checks.expect(cells > 50, "the library holds the combinational cells");
    std::printf("selftest: %d combinational cells checked at every three-valued input\n", cells);
}

void check_sampler(Checks& checks) {
    auto first = draw_sample(1000, 100, 1600);
    auto second = draw_sample(1000, 100, 1600);
    auto other = draw_sample(1000, 100, 1601);
    std::set<size_t> distinct(first.begin(), first.end());
    checks.expect(first == second, "the sample repeats with its seed");
    checks.expect(first != other, "another seed draws another sample");
    checks.expect(distinct.size() == 100 && *distinct.rbegin() < 1000, "the sample is drawn without replacement");
    auto whole = draw_sample(10, 10, 7);
    checks.expect(std::set<size_t>(whole.begin(), whole.end()).size() == 10, "a full draw is a permutation");
}

// A two-port and a single-port macro between ports and one scan flop on
// clk_axi. Bit 0 of port A's address, the low byte of its write mask and
// the write enable of each macro port can be made unknown through a flop
// that never sees a clock or a reset. The single-port macro shares port
// A's address and data.
std::string wrapper_netlist() {
    std::ostringstream v;
    v << "module awg (clk_core, clk_axi, rst_core_n, rst_axi_n, scan_en, test_mode, scan_in, scan_out,\n"
         "    a_men, a_wen, a_ren, a_addr, a_din, a_unknown, a_mask_unknown, a_wen_unknown, a_dout,\n"
         "    b_men, b_wen, b_ren, b_addr, b_wen_unknown, b_dout, s_men, s_wen, s_ren, s_wen_unknown, s_dout);\n"
         " input clk_core;\n input clk_axi;\n input rst_core_n;\n input rst_axi_n;\n input scan_en;\n input test_mode;\n"
         " input [0:0] scan_in;\n output [0:0] scan_out;\n"
         " input a_men;\n input a_wen;\n input a_ren;\n input [7:0] a_addr;\n input [31:0] a_din;\n input a_unknown;\n"
         " input a_mask_unknown;\n input a_wen_unknown;\n output [31:0] a_dout;\n"
         " input b_men;\n input b_wen;\n input b_ren;\n input [7:0] b_addr;\n input b_wen_unknown;\n output [31:0] b_dout;\n"
         " input s_men;\n input s_wen;\n input s_ren;\n input s_wen_unknown;\n output [31:0] s_dout;\n"
         " wire low;\n wire high;\n wire stale;\n wire blur;\n wire address0;\n wire mask_blur;\n"
         " wire a_write;\n wire b_write;\n wire s_write;\n"
         " sg13g2_tielo tie_low (.L_LO(low));\n sg13g2_tiehi tie_high (.L_HI(high));\n"
         " sg13g2_sdfrbpq_1 chain_flop (.Q(scan_out[0]), .CLK(clk_axi), .RESET_B(rst_axi_n), .SCD(scan_in[0]), .D(low), .SCE(scan_en));\n"
         " sg13g2_sdfrbpq_1 stale_flop (.Q(stale), .CLK(low), .RESET_B(high), .SCD(low), .D(low), .SCE(low));\n"
         " sg13g2_and2_1 blur_gate (.A(stale), .B(a_unknown), .X(blur));\n"
         " sg13g2_or2_1 address_gate (.A(a_addr[0]), .B(blur), .X(address0));\n"
         " sg13g2_nand2_1 mask_gate (.A(stale), .B(a_mask_unknown), .Y(mask_blur));\n"
         " sg13g2_a21o_1 a_write_gate (.A1(stale), .A2(a_wen_unknown), .B1(a_wen), .X(a_write));\n"
         " sg13g2_a21o_1 b_write_gate (.A1(stale), .A2(b_wen_unknown), .B1(b_wen), .X(b_write));\n"
         " sg13g2_a21o_1 s_write_gate (.A1(stale), .A2(s_wen_unknown), .B1(s_wen), .X(s_write));\n";
    auto repeat = [](const std::string& net, int count) {
        std::string list = "{";
        for (int i = 0; i < count; ++i) list += (i ? ", " : "") + net;
        return list + "}";
    };
    std::string port_a_mask = "{";
    for (int b = 31; b >= 0; --b) port_a_mask += std::string(b < 31 ? ", " : "") + (b < 8 ? "mask_blur" : "high");
    port_a_mask += "}";
    v << " RM_IHPSG13_2P_256x32_c2_bm_bist macro (.A_CLK(clk_axi), .A_MEN(a_men), .A_WEN(a_write), .A_REN(a_ren),\n"
         "    .A_ADDR({a_addr[7:1], address0}), .A_DIN(a_din), .A_DLY(high), .A_DOUT(a_dout), .A_BM("
      << port_a_mask << "),\n    .A_BIST_CLK(low), .A_BIST_EN(low), .A_BIST_MEN(low), .A_BIST_WEN(low), .A_BIST_REN(low),\n"
      << "    .A_BIST_ADDR(" << repeat("low", 8) << "), .A_BIST_DIN(" << repeat("low", 32) << "), .A_BIST_BM(" << repeat("low", 32)
      << "),\n    .B_CLK(clk_core), .B_MEN(b_men), .B_WEN(b_write), .B_REN(b_ren), .B_ADDR(b_addr), .B_DIN(" << repeat("low", 32)
      << "), .B_DLY(high),\n    .B_DOUT(b_dout), .B_BM(" << repeat("high", 32) << "), .B_BIST_CLK(low), .B_BIST_EN(low), .B_BIST_MEN(low),\n"
      << "    .B_BIST_WEN(low), .B_BIST_REN(low), .B_BIST_ADDR(" << repeat("low", 8) << "), .B_BIST_DIN(" << repeat("low", 32)
      << "), .B_BIST_BM(" << repeat("low", 32) << "));\n";
    v << " RM_IHPSG13_1P_256x32_c2_bm_bist single (.A_CLK(clk_core), .A_MEN(s_men), .A_WEN(s_write), .A_REN(s_ren),\n"
         "    .A_ADDR(a_addr), .A_DIN(a_din), .A_DLY(high), .A_DOUT(s_dout), .A_BM("
      << repeat("high", 32) << "),\n    .A_BIST_CLK(low), .A_BIST_EN(low), .A_BIST_MEN(low), .A_BIST_WEN(low), .A_BIST_REN(low),\n"
      << "    .A_BIST_ADDR(" << repeat("low", 8) << "), .A_BIST_DIN(" << repeat("low", 32) << "), .A_BIST_BM(" << repeat("low", 32)
      << "));\nendmodule\n";
    return v.str();
}

void check_wrapper(Options& options, const std::string& work, Checks& checks) {
    Part part;
    part.library.read_liberty(options.get("liberty", kit_path("sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib")));
    part.library.read_macro(kit_path("sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v"), "RM_IHPSG13_2P_256x32_c2_bm_bist");
    part.library.read_macro(kit_path("sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"), "RM_IHPSG13_1P_256x32_c2_bm_bist");
    check_kernels(part.library, checks);
    std::string netlist = work + "/wrapper.v";
    {
        std::ofstream out(netlist);
        out << wrapper_netlist();
    }
    std::string good_report = work + "/wrapper_chains.rpt";
    std::string bad_report = work + "/wrapper_chains_bad.rpt";
    {
        std::ofstream good(good_report), bad(bad_report);
        good << "chain  clock       flops  first                                    last\n0      clk_axi         1  chain_flop chain_flop\n";
        bad << "chain  clock       flops  first                                    last\n0      clk_axi         2  chain_flop chain_flop\n";
    }
    part.design.read_verilog(netlist, part.library);
    bool refused = false;
    try {
        trace_chains(part.design, read_chain_report(bad_report));
    } catch (const Error& error) {
        refused = std::string(error.what()).find("traced 1 flops, the chain report 2") != std::string::npos;
        std::printf("selftest: wrong chain length refused: %s\n", error.what());
    }
    checks.expect(refused, "a chain report with the wrong length is refused");
    part.chains = trace_chains(part.design, read_chain_report(good_report));
    Model model(part.design, part.chains);

    // Inputs by name
    auto input = [&](const std::string& name) {
        for (size_t i = 0; i < model.free_input_names.size(); ++i)
            if (model.free_input_names[i] == name) return static_cast<int>(i);
        throw Error("selftest: no input " + name);
    };
    auto pattern = [&](std::map<std::string, int> bits, int a_address, uint32_t data, int b_address) {
        Pattern p;
        p.load = {{0}};
        p.inputs.assign(model.free_inputs.size(), 0);
        for (auto& [name, value] : bits) p.inputs[input(name)] = static_cast<uint8_t>(value);
        for (int b = 0; b < 8; ++b) {
            p.inputs[input("a_addr[" + std::to_string(b) + "]")] = static_cast<uint8_t>(a_address >> b & 1);
            p.inputs[input("b_addr[" + std::to_string(b) + "]")] = static_cast<uint8_t>(b_address >> b & 1);
        }
        for (int b = 0; b < 32; ++b) p.inputs[input("a_din[" + std::to_string(b) + "]")] = static_cast<uint8_t>(data >> b & 1);
        return p;
    };
    std::vector<Pattern> patterns = {
        pattern({{"a_men", 1}, {"a_wen", 1}}, 3, 0xA5A5A5A5u, 0),                              // write word 3
        pattern({{"b_men", 1}, {"b_ren", 1}}, 0, 0, 3),                                         // read it
        pattern({{"a_men", 1}, {"a_wen", 1}, {"b_men", 1}, {"b_ren", 1}}, 3, 0x5A5A5A5Au, 3),   // same word, both ports
        pattern({{"b_men", 1}, {"b_ren", 1}}, 0, 0, 3),                                         // the write went through
        pattern({{"a_men", 1}, {"a_wen", 1}, {"a_unknown", 1}}, 8, 0x0F0F0F0Fu, 0),             // address unknown
        pattern({{"b_men", 1}, {"b_ren", 1}}, 0, 0, 3),                                         // whole array unknown
        pattern({{"a_men", 1}, {"a_wen", 1}}, 5, 0x12345678u, 0),                               // a known write again
        pattern({{"b_men", 1}, {"b_ren", 1}}, 0, 0, 5),
        pattern({{"a_men", 1}, {"a_wen", 1}}, 6, 0x000000F0u, 0),                               // write word 6
        pattern({{"a_men", 1}, {"a_wen", 1}, {"a_mask_unknown", 1}}, 6, 0x000000F0u, 0),        // same data, mask unknown
        pattern({{"b_men", 1}, {"b_ren", 1}}, 0, 0, 6),
        pattern({{"a_men", 1}, {"a_wen", 1}, {"s_men", 1}, {"s_wen", 1}}, 9, 0xC3C3C3C3u, 0),   // word 9 of both macros
        pattern({{"a_men", 1}, {"a_ren", 1}, {"s_men", 1}, {"s_ren", 1}}, 9, 0, 0),             // read it
        pattern({{"b_men", 1}, {"b_ren", 1}, {"b_wen_unknown", 1}}, 0, 0, 9),                   // port B write enable unknown
        pattern({{"s_men", 1}, {"s_ren", 1}, {"s_wen_unknown", 1}}, 9, 0x3C3C3C3Cu, 0),         // single port write enable unknown
        pattern({{"a_men", 1}, {"a_wen", 1}}, 9, 0xC3C3C3C3u, 0),                               // word 9 again
        pattern({{"a_men", 1}, {"a_ren", 1}, {"a_wen_unknown", 1}}, 9, 0x3C3C3C3Cu, 0),         // port A write enable unknown
        pattern({}, 0, 0, 0),
    };
    Machine machine(model);
    Expected expected;
    machine.run(patterns, &expected, nullptr);
    auto read_data = [&](const std::string& port, size_t p) {
        std::string word;
        for (int b = 31; b >= 0; --b)
            for (size_t o = 0; o < model.output_names.size(); ++o)
                if (model.output_names[o] == port + "[" + std::to_string(b) + "]") word += expected.outputs[p][o];
        return word;
    };
    auto dout = [&](size_t p) { return read_data("b_dout", p); };
    auto bits = [](uint32_t value) {
        std::string word;
        for (int b = 31; b >= 0; --b) word += static_cast<char>('0' + (value >> b & 1));
        return word;
    };
    // Read data shows at the strobe of the pattern after the read's edge.
    checks.expect(dout(2) == bits(0xA5A5A5A5u), "a written word reads back (" + dout(2) + ")");
    checks.expect(dout(3) == std::string(32, 'X'), "a same-word access by both ports reads unknown (" + dout(3) + ")");
    checks.expect(dout(4) == bits(0x5A5A5A5Au), "the colliding write still writes (" + dout(4) + ")");
    checks.expect(dout(6) == std::string(32, 'X'), "a write with an unknown address makes the array unknown (" + dout(6) + ")");
    checks.expect(dout(8) == bits(0x12345678u), "a known write after that reads back (" + dout(8) + ")");
    // The kit's model leaves a bit under an unknown mask unknown unless the
    // old and the new bit are both 0, though here they agree.
    checks.expect(dout(11) == std::string(24, '0') + "XXXX0000",
                  "a write with unknown mask bits reads as the kit's model gives (" + dout(11) + ")");
    std::printf("selftest: SRAM wrapper reads %s, %s, %s, %s, %s, %s\n", dout(2).c_str(), dout(3).c_str(), dout(4).c_str(), dout(6).c_str(),
                dout(8).c_str(), dout(11).c_str());

    // A read under an unknown write enable may write through.
    std::string a_known = read_data("a_dout", 13);
    std::string s_known = read_data("s_dout", 13);
    std::string b_blurred = dout(14);
    std::string s_blurred = read_data("s_dout", 15);
    std::string a_blurred = read_data("a_dout", 17);
    checks.expect(a_known == bits(0xC3C3C3C3u) && s_known == bits(0xC3C3C3C3u),
                  "port A and the single port read back a written word (" + a_known + ", " + s_known + ")");
    checks.expect(b_blurred == std::string(32, 'X'), "port B reads unknown with its write enable unknown (" + b_blurred + ")");
    checks.expect(s_blurred == std::string(32, 'X'), "the single port reads unknown with its write enable unknown (" + s_blurred + ")");
    checks.expect(a_blurred == std::string(32, 'X'), "port A reads unknown with its write enable unknown (" + a_blurred + ")");
    std::printf("selftest: reads with the write enable unknown %s, %s, %s\n", b_blurred.c_str(), s_blurred.c_str(), a_blurred.c_str());

    // The pruned shift evaluation gives what a full evaluation gives.
    Machine full(model);
    std::vector<std::string> trace;
    full.trace = &trace;
    Expected again;
    full.run(patterns, &again, nullptr);
    checks.expect(again.outputs == expected.outputs && again.unload == expected.unload, "pruned and full shift evaluation agree");
}

// Each macro's ports as read from the kit, against the words, bits and
// ports that its name gives
void check_macros(Checks& checks) {
    Library library;
    read_macros(library);
    std::regex size(R"(^RM_IHPSG13_([12])P_(\d+)x(\d+)_)");
    for (const char* macro : kit_macros) {
        std::cmatch match;
        const CellType* cell = library.find(macro);
        bool named = std::regex_search(macro, match, size);
        checks.expect(named && cell, std::string("macro ") + macro + " is read and named by its size");
        if (!named || !cell) continue;
        int ports = std::stoi(match[1]);
        int words = std::stoi(match[2]);
        int bits = std::stoi(match[3]);
        checks.expect(cell->macro_ports == ports && (1 << cell->address_bits) == words && cell->data_bits == bits,
                      std::string("macro ") + macro + " reads as " + std::to_string(cell->macro_ports) + "P, " +
                          std::to_string(1 << cell->address_bits) + " words of " + std::to_string(cell->data_bits) + " bits");
    }
    std::printf("selftest: %zu SRAM macros checked against the sizes in their names\n", std::size(kit_macros));
}

int command_selftest(Options& options) {
    std::string work = options.need("work");
    std::string dropped = options.get("drop-rule");
    if (dropped == "collision") wrapper_rules.collision = false;
    else if (dropped == "unknown-write") wrapper_rules.unknown_write = false;
    else if (!dropped.empty()) throw Error("--drop-rule takes collision or unknown-write");
    Checks checks;
    check_sampler(checks);
    check_macros(checks);
    check_wrapper(options, work, checks);
    options.check_all_used();
    std::printf("selftest: %d passed, %d failed\n", checks.passed, checks.failed);
    return checks.failed ? 1 : 0;
}

}  // namespace

int main(int argc, char** argv) {
    std::setvbuf(stdout, nullptr, _IOLBF, 0);
    try {
        if (argc < 2) throw Error("usage: atpg generate|coverage|selftest --option value ...");
        std::string command = argv[1];
        Options options;
        for (int i = 2; i < argc; ++i) {
            std::string arg = argv[i];
            if (arg.rfind("--", 0) != 0) throw Error("unexpected argument " + arg);
            if (i + 1 >= argc) throw Error("option " + arg + " needs a value");
            options.values[arg.substr(2)] = argv[++i];
        }
        if (command == "generate") return command_generate(options);
        if (command == "coverage") return command_coverage(options);
        if (command == "selftest") return command_selftest(options);
        throw Error("unknown command " + command);
    } catch (const std::exception& error) {
        std::fprintf(stderr, "atpg FAIL: %s\n", error.what());
        return 2;
    }
}
