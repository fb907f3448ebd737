// ---------------------------------------------------------------
// library.cpp  Liberty reader, cell functions and macro ports
// ---------------------------------------------------------------
#include "library.h"

#include <cctype>
#include <fstream>
#include <memory>
#include <regex>
#include <set>
#include <sstream>

namespace atpg {

int CellType::pin_index(const std::string& pin) const {
    for (size_t i = 0; i < pins.size(); ++i)
        if (pins[i].name == pin) return static_cast<int>(i);
    return -1;
}

namespace {

std::string read_text(const std::string& path) {
    std::ifstream in(path, std::ios::binary);
    if (!in) throw Error("cannot read " + path);
    std::ostringstream text;
    text << in.rdbuf();
    return text.str();
}

// ---------------------------------------------------------------
// Liberty syntax
// ---------------------------------------------------------------
struct Token {
    std::string text;
    bool quoted = false;
    int line = 0;
};

std::vector<Token> tokenize_liberty(const std::string& text, const std::string& path) {
    std::vector<Token> tokens;
    int line = 1;
    size_t i = 0;
    const size_t n = text.size();
    while (i < n) {
        char c = text[i];
        if (c == '\n') { ++line; ++i; continue; }
        if (std::isspace(static_cast<unsigned char>(c))) { ++i; continue; }
        if (c == '\\' && i + 1 < n && (text[i + 1] == '\n' || text[i + 1] == '\r')) { ++i; continue; }
        if (c == '/' && i + 1 < n && text[i + 1] == '*') {
            size_t end = text.find("*/", i + 2);
            if (end == std::string::npos) throw Error(path + ": unterminated comment");
            for (size_t k = i; k < end; ++k) if (text[k] == '\n') ++line;
            i = end + 2;
            continue;
        }
        if (c == '"') {
            size_t j = i + 1;
            std::string value;
            while (j < n && text[j] != '"') {
                if (text[j] == '\\' && j + 1 < n && (text[j + 1] == '\n' || text[j + 1] == '\r')) { j += 2; ++line; continue; }
                if (text[j] == '\n') ++line;
                value += text[j++];
            }
            if (j >= n) throw Error(path + ": unterminated string at line " + std::to_string(line));
            tokens.push_back({value, true, line});
            i = j + 1;
            continue;
        }
        if (std::string("(){}:;,").find(c) != std::string::npos) {
            tokens.push_back({std::string(1, c), false, line});
            ++i;
            continue;
        }
        size_t j = i;
        while (j < n && !std::isspace(static_cast<unsigned char>(text[j])) &&
               std::string("(){}:;,\"").find(text[j]) == std::string::npos)
            ++j;
        tokens.push_back({text.substr(i, j - i), false, line});
        i = j;
    }
    return tokens;
}

struct Group {
    std::string type;
    std::vector<std::string> args;
    std::map<std::string, std::string> attributes;
    std::vector<std::unique_ptr<Group>> groups;
};

class LibertyParser {
public:
    LibertyParser(std::vector<Token> tokens, std::string path) : tokens_(std::move(tokens)), path_(std::move(path)) {}

    std::unique_ptr<Group> parse() {
        auto root = std::make_unique<Group>();
        root->type = "file";
        while (pos_ < tokens_.size()) statement(*root);
        return root;
    }

private:
    const Token& peek() const {
        if (pos_ >= tokens_.size()) throw Error(path_ + ": unexpected end of file");
        return tokens_[pos_];
    }
    bool at(const char* text) const { return pos_ < tokens_.size() && !tokens_[pos_].quoted && tokens_[pos_].text == text; }
    void expect(const char* text) {
        if (!at(text)) throw Error(path_ + " line " + std::to_string(peek().line) + ": expected '" + text + "', found '" + peek().text + "'");
        ++pos_;
    }

    void statement(Group& parent) {
        Token name = peek();
        ++pos_;
        if (at(":")) {
            ++pos_;
            std::string value;
            int line = peek().line;
            while (!at(";")) {
                if (peek().line != line && !value.empty()) break;
                if (!value.empty()) value += ' ';
                value += peek().text;
                ++pos_;
            }
            if (at(";")) ++pos_;
            parent.attributes[name.text] = value;
            return;
        }
        if (at("(")) {
            ++pos_;
            std::vector<std::string> args;
            std::string current;
            while (!at(")")) {
                if (at(",")) { args.push_back(current); current.clear(); ++pos_; continue; }
                if (!current.empty()) current += ' ';
                current += peek().text;
                ++pos_;
            }
            ++pos_;
            if (!current.empty() || !args.empty()) args.push_back(current);
            if (at("{")) {
                ++pos_;
                auto group = std::make_unique<Group>();
                group->type = name.text;
                group->args = args;
                while (!at("}")) statement(*group);
                ++pos_;
                if (at(";")) ++pos_;
                parent.groups.push_back(std::move(group));
            } else if (at(";")) {
                ++pos_;
            }
            return;
        }
        if (at(";")) { ++pos_; return; }
        throw Error(path_ + " line " + std::to_string(name.line) + ": unparsed statement at '" + name.text + "'");
    }

    std::vector<Token> tokens_;
    std::string path_;
    size_t pos_ = 0;
};

// ---------------------------------------------------------------
// Boolean functions
// ---------------------------------------------------------------
// Liberty precedence, highest first: ' and !, ^, & * and juxtaposition, | +.
class ExpressionParser {
public:
    ExpressionParser(const std::string& text, const std::vector<std::string>& inputs) : text_(text), inputs_(inputs) {}

    uint64_t parse() {
        uint64_t value = parse_or();
        skip();
        if (pos_ != text_.size()) fail("trailing text");
        return value;
    }

private:
    void fail(const std::string& why) const { throw Error("function \"" + text_ + "\": " + why); }
    void skip() { while (pos_ < text_.size() && text_[pos_] == ' ') ++pos_; }
    uint64_t all() const { int n = static_cast<int>(inputs_.size()); return n >= 6 ? ~0ULL : ((1ULL << (1 << n)) - 1); }

    uint64_t variable(int index) const {
        uint64_t table = 0;
        int rows = 1 << inputs_.size();
        for (int row = 0; row < rows; ++row)
            if (row >> index & 1) table |= 1ULL << row;
        return table;
    }

    uint64_t parse_or() {
        uint64_t value = parse_and();
        for (;;) {
            skip();
            if (pos_ < text_.size() && (text_[pos_] == '+' || text_[pos_] == '|')) {
                ++pos_;
                value |= parse_and();
            } else {
                return value;
            }
        }
    }

    uint64_t parse_and() {
        uint64_t value = parse_xor();
        for (;;) {
            skip();
            if (pos_ >= text_.size()) return value;
            char c = text_[pos_];
            if (c == '*' || c == '&') {
                ++pos_;
                value &= parse_xor();
            } else if (c == '!' || c == '(' || std::isalnum(static_cast<unsigned char>(c)) || c == '_') {
                value &= parse_xor();
            } else {
                return value;
            }
        }
    }

    uint64_t parse_xor() {
        uint64_t value = parse_unary();
        for (;;) {
            skip();
            if (pos_ < text_.size() && text_[pos_] == '^') {
                ++pos_;
                value ^= parse_unary();
            } else {
                return value;
            }
        }
    }

    uint64_t parse_unary() {
        skip();
        if (pos_ >= text_.size()) fail("operand missing");
        uint64_t value;
        if (text_[pos_] == '!') {
            ++pos_;
            value = ~parse_unary() & all();
        } else if (text_[pos_] == '(') {
            ++pos_;
            value = parse_or();
            skip();
            if (pos_ >= text_.size() || text_[pos_] != ')') fail("missing )");
            ++pos_;
        } else {
            size_t start = pos_;
            while (pos_ < text_.size() && (std::isalnum(static_cast<unsigned char>(text_[pos_])) || text_[pos_] == '_')) ++pos_;
            std::string word = text_.substr(start, pos_ - start);
            if (word.empty()) fail("unexpected character");
            if (word == "0") value = 0;
            else if (word == "1") value = all();
            else {
                int index = -1;
                for (size_t i = 0; i < inputs_.size(); ++i)
                    if (inputs_[i] == word) index = static_cast<int>(i);
                if (index < 0) fail("unknown pin " + word);
                value = variable(index);
            }
        }
        skip();
        while (pos_ < text_.size() && text_[pos_] == '\'') {
            ++pos_;
            value = ~value & all();
            skip();
        }
        return value;
    }

    std::string text_;
    const std::vector<std::string>& inputs_;
    size_t pos_ = 0;
};

std::vector<Cube> prime_implicants(uint64_t table, int inputs) {
    // Every cube as (care, value); an implicant covers only rows of the set.
    std::vector<Cube> implicants;
    int rows = 1 << inputs;
    int cubes = 1;
    for (int i = 0; i < inputs; ++i) cubes *= 3;
    for (int code = 0; code < cubes; ++code) {
        Cube cube;
        int rest = code;
        for (int i = 0; i < inputs; ++i) {
            int digit = rest % 3;
            rest /= 3;
            if (digit == 1) cube.pos |= 1 << i;
            if (digit == 2) cube.neg |= 1 << i;
        }
        bool implicant = true;
        for (int row = 0; row < rows && implicant; ++row) {
            if ((row & cube.pos) != cube.pos || (row & cube.neg) != 0) continue;
            if (!(table >> row & 1)) implicant = false;
        }
        if (implicant) implicants.push_back(cube);
    }
    std::vector<Cube> primes;
    for (const Cube& a : implicants) {
        bool prime = true;
        for (const Cube& b : implicants) {
            bool larger = (b.pos & a.pos) == b.pos && (b.neg & a.neg) == b.neg && (b.pos != a.pos || b.neg != a.neg);
            if (larger) { prime = false; break; }
        }
        if (prime) primes.push_back(a);
    }
    return primes;
}

// ---------------------------------------------------------------
// Hand-written sequential models
// ---------------------------------------------------------------
// The scan flops follow the kit's sdfrbp and sdfrbpq models: SCE selects
// SCD over D, RESET_B clears asynchronously. The clock gate follows
// slgcp: a latch open while CLK is low on GATE | SCE, GCLK = CLK & latch.
const std::set<std::string> scan_flops = {"sg13g2_sdfrbpq_1", "sg13g2_sdfrbpq_2", "sg13g2_sdfrbp_1", "sg13g2_sdfrbp_2"};
const std::string clock_gate = "sg13g2_slgcp_1";

void set_flop_roles(CellType& cell) {
    static const std::map<std::string, int> roles = {
        {"D", FlopD}, {"SCD", FlopSCD}, {"SCE", FlopSCE}, {"CLK", FlopCLK}, {"RESET_B", FlopRESET}, {"Q", FlopQ}, {"Q_N", FlopQN}};
    cell.kind = CellKind::ScanFlop;
    cell.role.assign(cell.pins.size(), -1);
    std::set<int> seen;
    for (size_t i = 0; i < cell.pins.size(); ++i) {
        auto it = roles.find(cell.pins[i].name);
        if (it == roles.end()) throw Error(cell.name + ": pin " + cell.pins[i].name + " is not in the scan flop model");
        bool output = it->second == FlopQ || it->second == FlopQN;
        if (output != (cell.pins[i].direction == PinDirection::Output))
            throw Error(cell.name + ": pin " + cell.pins[i].name + " has the wrong direction for the scan flop model");
        cell.role[i] = it->second;
        seen.insert(it->second);
    }
    for (int role : {FlopD, FlopSCD, FlopSCE, FlopCLK, FlopRESET, FlopQ})
        if (!seen.count(role)) throw Error(cell.name + ": a pin of the scan flop model is missing");
}

void set_gate_roles(CellType& cell) {
    static const std::map<std::string, int> roles = {{"GATE", GateGATE}, {"SCE", GateSCE}, {"CLK", GateCLK}, {"GCLK", GateGCLK}};
    cell.kind = CellKind::ClockGate;
    cell.role.assign(cell.pins.size(), -1);
    if (cell.pins.size() != 4) throw Error(cell.name + ": the clock gate model has four pins");
    for (size_t i = 0; i < cell.pins.size(); ++i) {
        auto it = roles.find(cell.pins[i].name);
        if (it == roles.end()) throw Error(cell.name + ": pin " + cell.pins[i].name + " is not in the clock gate model");
        if ((it->second == GateGCLK) != (cell.pins[i].direction == PinDirection::Output))
            throw Error(cell.name + ": pin " + cell.pins[i].name + " has the wrong direction for the clock gate model");
        cell.role[i] = it->second;
    }
}

uint64_t kernel_table(Kernel kernel, int inputs, uint8_t invert_inputs, bool invert_output) {
    uint64_t table = 0;
    for (int row = 0; row < (1 << inputs); ++row) {
        int x[6] = {0, 0, 0, 0, 0, 0};
        for (int i = 0; i < inputs; ++i) x[i] = (row >> i & 1) ^ (invert_inputs >> i & 1);
        int value = 0;
        switch (kernel) {
            case KernelAnd: value = 1; for (int i = 0; i < inputs; ++i) value &= x[i]; break;
            case KernelOr: for (int i = 0; i < inputs; ++i) value |= x[i]; break;
            case KernelXor: for (int i = 0; i < inputs; ++i) value ^= x[i]; break;
            case KernelAo21: value = (x[0] & x[1]) | x[2]; break;
            case KernelOa21: value = (x[0] | x[1]) & x[2]; break;
            case KernelAo22: value = (x[0] & x[1]) | (x[2] & x[3]); break;
            case KernelAo221: value = (x[0] & x[1]) | (x[2] & x[3]) | x[4]; break;
            case KernelMux2: value = x[2] ? x[1] : x[0]; break;
            default: break;
        }
        if (invert_output) value ^= 1;
        if (value) table |= 1ULL << row;
    }
    return table;
}

void choose_kernel(Function& function) {
    struct Shape { Kernel kernel; int inputs; bool polarity; };
    const Shape shapes[] = {{KernelAnd, -1, true}, {KernelOr, -1, true}, {KernelXor, 2, false}, {KernelAo21, 3, false},
                            {KernelOa21, 3, false}, {KernelAo22, 4, false}, {KernelAo221, 5, false}, {KernelMux2, 3, false}};
    int n = function.inputs;
    if (n == 0) return;
    for (const Shape& shape : shapes) {
        if (shape.inputs >= 0 && shape.inputs != n) continue;
        int masks = shape.polarity ? 1 << n : 1;
        for (int mask = 0; mask < masks; ++mask)
            for (int out = 0; out < 2; ++out)
                if (kernel_table(shape.kernel, n, static_cast<uint8_t>(mask), out) == function.table) {
                    function.kernel = shape.kernel;
                    function.invert_inputs = static_cast<uint8_t>(mask);
                    function.invert_output = out;
                    return;
                }
    }
}

}  // namespace

Function compile_function(const std::string& expression, const std::vector<std::string>& inputs) {
    if (inputs.size() > 6) throw Error("function \"" + expression + "\": more than six inputs");
    Function function;
    function.inputs = static_cast<int>(inputs.size());
    ExpressionParser parser(expression, inputs);
    function.table = parser.parse();
    uint64_t all = inputs.size() >= 6 ? ~0ULL : ((1ULL << (1 << inputs.size())) - 1);
    function.on = prime_implicants(function.table, function.inputs);
    function.off = prime_implicants(~function.table & all, function.inputs);
    choose_kernel(function);
    return function;
}

// ---------------------------------------------------------------
// Liberty cells
// ---------------------------------------------------------------
void Library::read_liberty(const std::string& path) {
    LibertyParser parser(tokenize_liberty(read_text(path), path), path);
    auto root = parser.parse();
    const Group* library = nullptr;
    for (auto& group : root->groups)
        if (group->type == "library") library = group.get();
    if (!library) throw Error(path + ": no library group");

    for (auto& group : library->groups) {
        if (group->type != "cell") continue;
        if (group->args.size() != 1) throw Error(path + ": cell group without one name");
        CellType cell;
        cell.name = group->args[0];
        bool sequential = false;
        bool bidirectional = false;
        std::map<std::string, std::string> functions;
        for (auto& child : group->groups) {
            if (child->type == "ff" || child->type == "latch" || child->type == "statetable" || child->type == "ff_bank" || child->type == "latch_bank")
                sequential = true;
            if (child->type == "bus" || child->type == "bundle") throw Error(path + ": cell " + cell.name + " has a bus, which is not modelled");
            if (child->type != "pin") continue;
            auto direction = child->attributes.find("direction");
            if (direction == child->attributes.end()) throw Error(path + ": pin without direction in " + cell.name);
            if (direction->second == "internal") continue;
            if (direction->second == "inout") { bidirectional = true; continue; }
            CellPin pin;
            pin.name = child->args.at(0);
            if (direction->second == "input") pin.direction = PinDirection::Input;
            else if (direction->second == "output") pin.direction = PinDirection::Output;
            else throw Error(path + ": pin " + pin.name + " of " + cell.name + " has direction " + direction->second);
            auto function = child->attributes.find("function");
            if (function != child->attributes.end()) functions[pin.name] = function->second;
            cell.pins.push_back(pin);
        }
        if (group->attributes.count("clock_gating_integrated_cell")) sequential = true;
        // Left out of the map, like any cell without a plain model: using one
        // is an unknown cell.
        if (bidirectional) continue;

        if (scan_flops.count(cell.name)) {
            set_flop_roles(cell);
        } else if (cell.name == clock_gate) {
            set_gate_roles(cell);
        } else if (sequential) {
            continue;
        } else {
            std::vector<std::string> names;
            for (size_t i = 0; i < cell.pins.size(); ++i)
                if (cell.pins[i].direction == PinDirection::Input) {
                    cell.inputs.push_back(static_cast<int>(i));
                    names.push_back(cell.pins[i].name);
                }
            bool complete = true;
            for (size_t i = 0; i < cell.pins.size(); ++i) {
                if (cell.pins[i].direction != PinDirection::Output) continue;
                auto it = functions.find(cell.pins[i].name);
                if (it == functions.end()) { complete = false; break; }
                cell.outputs.push_back(static_cast<int>(i));
                cell.functions.push_back(compile_function(it->second, names));
            }
            // Fill, decap, antenna and tristate cells have no plain function.
            if (!complete || cell.outputs.empty()) continue;
            bool tristate = false;
            for (auto& child : group->groups)
                if (child->type == "pin" && child->attributes.count("three_state")) tristate = true;
            if (tristate) continue;
        }
        cells_[cell.name] = cell;
    }
    if (!cells_.count(clock_gate)) throw Error(path + ": no " + clock_gate);
    for (auto& name : scan_flops)
        if (!cells_.count(name)) throw Error(path + ": no " + name);
}

// ---------------------------------------------------------------
// SRAM macros
// ---------------------------------------------------------------
// Ports come from the kit's Verilog model; the behaviour is written by
// hand in the simulator.
void Library::read_macro(const std::string& verilog_path, const std::string& name) {
    std::string text = read_text(verilog_path);
    std::regex declaration(R"(^\s*(input|output)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(\w+)\s*;)");
    CellType cell;
    cell.name = name;
    cell.kind = CellKind::Macro;
    std::istringstream lines(text);
    std::string line;
    bool in_module = false;
    while (std::getline(lines, line)) {
        if (line.find("module " + name) != std::string::npos) in_module = true;
        if (!in_module) continue;
        if (line.find("endmodule") != std::string::npos) break;
        std::smatch match;
        if (!std::regex_search(line, match, declaration)) continue;
        CellPin pin;
        pin.name = match[5];
        pin.direction = match[1] == "input" ? PinDirection::Input : PinDirection::Output;
        if (match[2].matched) {
            int high = std::stoi(match[3]);
            int low = std::stoi(match[4]);
            if (low != 0) throw Error(verilog_path + ": port " + pin.name + " does not start at bit 0");
            pin.width = high + 1;
        }
        cell.pins.push_back(pin);
    }
    if (cell.pins.empty()) throw Error(verilog_path + ": no ports of " + name);
    auto width = [&](const std::string& pin) {
        int index = cell.pin_index(pin);
        return index < 0 ? -1 : cell.pins[index].width;
    };
    cell.macro_ports = cell.pin_index("B_CLK") >= 0 ? 2 : 1;
    cell.address_bits = width("A_ADDR");
    cell.data_bits = width("A_DOUT");
    const char* roles[] = {"CLK", "MEN", "WEN", "REN", "ADDR", "DIN", "DLY", "DOUT", "BM", "BIST_CLK", "BIST_EN",
                           "BIST_MEN", "BIST_WEN", "BIST_REN", "BIST_ADDR", "BIST_DIN", "BIST_BM"};
    for (int port = 0; port < cell.macro_ports; ++port) {
        std::string prefix = port ? "B_" : "A_";
        for (const char* role : roles)
            if (cell.pin_index(prefix + role) < 0) throw Error(verilog_path + ": " + name + " has no " + prefix + role);
        if (width(prefix + "ADDR") != cell.address_bits || width(prefix + "BIST_ADDR") != cell.address_bits)
            throw Error(verilog_path + ": address widths differ");
        for (const char* role : {"DIN", "DOUT", "BM", "BIST_DIN", "BIST_BM"})
            if (width(prefix + role) != cell.data_bits) throw Error(verilog_path + ": data widths differ");
    }
    if (cell.pins.size() != static_cast<size_t>(17 * cell.macro_ports))
        throw Error(verilog_path + ": " + name + " has ports outside the model");
    if (cell.address_bits < 1 || cell.address_bits > 16 || cell.data_bits < 1)
        throw Error(verilog_path + ": unexpected macro size");
    cells_[name] = cell;
}

const CellType* Library::find(const std::string& name) const {
    auto it = cells_.find(name);
    return it == cells_.end() ? nullptr : &it->second;
}

}  // namespace atpg
