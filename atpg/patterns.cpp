// ---------------------------------------------------------------
// patterns.cpp  pattern view for the tester and the coverage run
// ---------------------------------------------------------------
#include "patterns.h"

#include <fstream>
#include <sstream>

namespace atpg {

namespace {

const char* header[] = {
    "# awg stuck-at pattern view, written by atpg generate",
    "# one record a line, fields separated by single spaces; X is don't-care",
    "# chain K CLOCK N, then N lines 'cell NAME': chain K from scan_in[K] to scan_out[K]",
    "# inputs N NAMES: port bits in the order of each 'ports' string",
    "# outputs N NAMES: port bits in the order of each 'strobe' string",
    "# sequence: one reset cycle (rst_core_n 0, rst_axi_n 0, test_mode 1, scan_en 1, no clock), then per pattern L shift cycles",
    "#   and one capture cycle, then L shift cycles; L = shift; tester period 40 ns, inputs set before the rising edges",
    "# shift cycle: scan_en 1, test_mode 1, resets 1, other inputs 0, both clocks pulse",
    "# capture cycle: scan_en 0, test_mode 1, scan_in 0, 'ports' on the inputs; clock: both clocks rise together once, resets 1;",
    "#   reset C A: no clock pulse, rst_core_n C and rst_axi_n A",
    "# strobes come before the rising edge: scan_out in every shift cycle of an unload, every output in a capture cycle",
    "# pattern P KIND: KIND is 'clock' or 'reset C A'",
    "# load K BITS: scan_in[K] in the L shift cycles before pattern P's capture, first cycle first (leading filler 0)",
    "# ports BITS: input values in pattern P's capture cycle",
    "# strobe BITS: outputs expected in pattern P's capture cycle",
    "# unload K BITS: scan_out[K] expected in the L shift cycles after pattern P's capture, first cycle first",
};

[[noreturn]] void fail(const std::string& path, int line, const std::string& why) {
    throw Error(path + " line " + std::to_string(line) + ": " + why);
}

}  // namespace

long tester_cycles(const Model& model, size_t patterns) {
    return 1 + static_cast<long>(patterns) * (model.shift_length + 1) + model.shift_length;
}

void write_view(const std::string& path, const Model& model, const View& view) {
    std::ofstream out(path);
    if (!out) throw Error("cannot write " + path);
    const Design& design = model.design;
    const int length = model.shift_length;
    for (const char* line : header) out << line << "\n";
    out << "view 1\n";
    out << "netlist " << view.netlist << "\n";
    out << "seed " << view.seed << "\n";
    out << "shift " << length << "\n";
    out << "chains " << model.chains.size() << "\n";
    for (const Chain& chain : model.chains) {
        out << "chain " << chain.index << " " << chain.clock << " " << chain.flops.size() << "\n";
        for (int flop : chain.flops) out << "cell " << design.instances[flop].name << "\n";
    }
    out << "inputs " << model.free_input_names.size();
    for (auto& name : model.free_input_names) out << " " << name;
    out << "\noutputs " << model.output_names.size();
    for (auto& name : model.output_names) out << " " << name;
    out << "\npatterns " << view.patterns.size() << "\n";
    for (size_t p = 0; p < view.patterns.size(); ++p) {
        const Pattern& pattern = view.patterns[p];
        out << "pattern " << p << " ";
        if (pattern.kind == Pattern::Clock) out << "clock\n";
        else out << "reset " << pattern.rst_core << " " << pattern.rst_axi << "\n";
        for (const Chain& chain : model.chains) {
            int size = static_cast<int>(chain.flops.size());
            std::string bits(length, '0');
            for (int t = 0; t < length; ++t) {
                int position = length - 1 - t;
                if (position < size) bits[t] = static_cast<char>('0' + (pattern.load[chain.index][position] ^ (chain.inverted[position] ? 1 : 0)));
            }
            out << "load " << chain.index << " " << bits << "\n";
        }
        out << "ports ";
        for (auto bit : pattern.inputs) out << static_cast<char>('0' + bit);
        out << "\nstrobe " << view.expected.outputs[p] << "\n";
        for (const Chain& chain : model.chains) out << "unload " << chain.index << " " << view.expected.unload[p][chain.index] << "\n";
    }
    long cycles = tester_cycles(model, view.patterns.size());
    out << "cycles " << cycles << "\n";
    out << "time_us " << static_cast<double>(cycles) * TesterPeriodNs / 1000.0 << "\n";
    out << "end\n";
    if (!out) throw Error("cannot write " + path);
}

View read_view(const std::string& path, const Model& model) {
    std::ifstream in(path);
    if (!in) throw Error("cannot read " + path);
    const Design& design = model.design;
    const int length = model.shift_length;
    View view;
    std::string text;
    int number = 0;
    auto next = [&](std::istringstream& fields, const char* keyword) {
        for (;;) {
            if (!std::getline(in, text)) fail(path, number, std::string("ended before '") + keyword + "'");
            ++number;
            if (!text.empty() && text[0] == '#') continue;
            fields.clear();
            fields.str(text);
            std::string word;
            fields >> word;
            if (word != keyword) fail(path, number, std::string("expected '") + keyword + "', found: " + text);
            return;
        }
    };
    auto word = [&](std::istringstream& fields) {
        std::string value;
        if (!(fields >> value)) fail(path, number, "missing field");
        return value;
    };
    auto done = [&](std::istringstream& fields) {
        std::string rest;
        if (fields >> rest) fail(path, number, "unparsed field '" + rest + "'");
    };
    auto integer = [&](std::istringstream& fields) {
        std::string value = word(fields);
        try {
            size_t used = 0;
            long result = std::stol(value, &used);
            if (used != value.size()) throw std::invalid_argument(value);
            return result;
        } catch (const std::exception&) {
            fail(path, number, "not a number: " + value);
        }
    };
    auto bits = [&](std::istringstream& fields, size_t size, bool allow_x) {
        std::string value = word(fields);
        if (value.size() != size) fail(path, number, "expected " + std::to_string(size) + " bits, found " + std::to_string(value.size()));
        for (char c : value)
            if (c != '0' && c != '1' && !(allow_x && c == 'X')) fail(path, number, std::string("bad bit '") + c + "'");
        return value;
    };

    std::istringstream fields;
    next(fields, "view");
    if (integer(fields) != 1) fail(path, number, "unknown view version");
    next(fields, "netlist");
    view.netlist = word(fields);
    next(fields, "seed");
    view.seed = word(fields);
    next(fields, "shift");
    if (integer(fields) != length) fail(path, number, "shift length differs from the netlist's chains");
    next(fields, "chains");
    if (integer(fields) != static_cast<long>(model.chains.size())) fail(path, number, "chain count differs");
    for (const Chain& chain : model.chains) {
        next(fields, "chain");
        if (integer(fields) != chain.index || word(fields) != chain.clock || integer(fields) != static_cast<long>(chain.flops.size()))
            fail(path, number, "chain " + std::to_string(chain.index) + " differs from the netlist");
        for (int flop : chain.flops) {
            next(fields, "cell");
            if (word(fields) != design.instances[flop].name) fail(path, number, "chain order differs from the netlist");
            done(fields);
        }
    }
    next(fields, "inputs");
    if (integer(fields) != static_cast<long>(model.free_input_names.size())) fail(path, number, "input count differs");
    for (auto& name : model.free_input_names)
        if (word(fields) != name) fail(path, number, "inputs differ from the netlist");
    done(fields);
    next(fields, "outputs");
    if (integer(fields) != static_cast<long>(model.output_names.size())) fail(path, number, "output count differs");
    for (auto& name : model.output_names)
        if (word(fields) != name) fail(path, number, "outputs differ from the netlist");
    done(fields);
    next(fields, "patterns");
    long count = integer(fields);
    if (count < 1) fail(path, number, "no patterns");
    view.expected.unload.assign(count, std::vector<std::string>(model.chains.size()));
    view.expected.outputs.assign(count, "");
    for (long p = 0; p < count; ++p) {
        Pattern pattern;
        next(fields, "pattern");
        if (integer(fields) != p) fail(path, number, "pattern out of order");
        std::string kind = word(fields);
        if (kind == "reset") {
            pattern.kind = Pattern::Reset;
            pattern.rst_core = static_cast<int>(integer(fields));
            pattern.rst_axi = static_cast<int>(integer(fields));
            if ((pattern.rst_core != 0 && pattern.rst_core != 1) || (pattern.rst_axi != 0 && pattern.rst_axi != 1))
                fail(path, number, "reset values are 0 or 1");
        } else if (kind != "clock") {
            fail(path, number, "unknown pattern kind " + kind);
        }
        done(fields);
        pattern.load.resize(model.chains.size());
        for (const Chain& chain : model.chains) {
            next(fields, "load");
            if (integer(fields) != chain.index) fail(path, number, "load out of order");
            std::string stream = bits(fields, length, false);
            done(fields);
            int size = static_cast<int>(chain.flops.size());
            pattern.load[chain.index].resize(size);
            for (int t = 0; t < length; ++t) {
                int position = length - 1 - t;
                int bit = stream[t] - '0';
                if (position >= size) {
                    if (bit) fail(path, number, "filler bits are 0");
                    continue;
                }
                pattern.load[chain.index][position] = static_cast<uint8_t>(bit ^ (chain.inverted[position] ? 1 : 0));
            }
        }
        next(fields, "ports");
        std::string ports = bits(fields, model.free_inputs.size(), false);
        done(fields);
        for (char c : ports) pattern.inputs.push_back(static_cast<uint8_t>(c - '0'));
        next(fields, "strobe");
        view.expected.outputs[p] = bits(fields, model.outputs.size(), true);
        done(fields);
        for (const Chain& chain : model.chains) {
            next(fields, "unload");
            if (integer(fields) != chain.index) fail(path, number, "unload out of order");
            view.expected.unload[p][chain.index] = bits(fields, length, true);
            done(fields);
        }
        view.patterns.push_back(pattern);
    }
    next(fields, "cycles");
    if (integer(fields) != tester_cycles(model, count)) fail(path, number, "tester cycles do not match the sequence");
    next(fields, "time_us");
    next(fields, "end");
    std::string rest;
    while (std::getline(in, rest)) {
        ++number;
        if (rest.find_first_not_of(" \t\r") != std::string::npos) fail(path, number, "text after end");
    }
    return view;
}

}  // namespace atpg
