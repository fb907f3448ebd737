// ---------------------------------------------------------------
// netlist.cpp  Verilog reader, chain tracing and clock sources
// ---------------------------------------------------------------
#include "netlist.h"

#include <algorithm>
#include <cstdio>
#include <cctype>
#include <fstream>
#include <map>
#include <regex>
#include <set>
#include <sstream>

namespace atpg {

namespace {

struct Token {
    std::string text;
    bool identifier = false;
    int line = 0;
};

std::vector<Token> tokenize_verilog(const std::string& text, const std::string& path) {
    std::vector<Token> tokens;
    tokens.reserve(text.size() / 6);
    int line = 1;
    size_t i = 0;
    const size_t n = text.size();
    while (i < n) {
        char c = text[i];
        if (c == '\n') { ++line; ++i; continue; }
        if (std::isspace(static_cast<unsigned char>(c))) { ++i; continue; }
        if (c == '/' && i + 1 < n && text[i + 1] == '/') {
            while (i < n && text[i] != '\n') ++i;
            continue;
        }
        if (c == '/' && i + 1 < n && text[i + 1] == '*') {
            size_t end = text.find("*/", i + 2);
            if (end == std::string::npos) throw Error(path + ": unterminated comment");
            line += static_cast<int>(std::count(text.begin() + i, text.begin() + end, '\n'));
            i = end + 2;
            continue;
        }
        if (c == '(' && i + 1 < n && text[i + 1] == '*') {
            size_t end = text.find("*)", i + 2);
            if (end == std::string::npos) throw Error(path + ": unterminated attribute");
            i = end + 2;
            continue;
        }
        if (c == '\\') {
            size_t j = i + 1;
            while (j < n && !std::isspace(static_cast<unsigned char>(text[j]))) ++j;
            tokens.push_back({text.substr(i + 1, j - i - 1), true, line});
            i = j;
            continue;
        }
        if (std::isalpha(static_cast<unsigned char>(c)) || c == '_') {
            size_t j = i;
            while (j < n && (std::isalnum(static_cast<unsigned char>(text[j])) || text[j] == '_' || text[j] == '$')) ++j;
            tokens.push_back({text.substr(i, j - i), true, line});
            i = j;
            continue;
        }
        if (std::isdigit(static_cast<unsigned char>(c))) {
            size_t j = i;
            while (j < n && (std::isalnum(static_cast<unsigned char>(text[j])) || text[j] == '\'' || text[j] == '_')) ++j;
            tokens.push_back({text.substr(i, j - i), false, line});
            i = j;
            continue;
        }
        if (c == '\'') {
            size_t j = i + 1;
            while (j < n && std::isalnum(static_cast<unsigned char>(text[j]))) ++j;
            tokens.push_back({text.substr(i, j - i), false, line});
            i = j;
            continue;
        }
        tokens.push_back({std::string(1, c), false, line});
        ++i;
    }
    return tokens;
}

std::string bit_key(const std::string& base, int bit) { return base + '\x01' + std::to_string(bit); }

std::string display_name(const std::string& key) {
    size_t mark = key.find('\x01');
    if (mark == std::string::npos) return key;
    return key.substr(0, mark) + "[" + key.substr(mark + 1) + "]";
}

class VerilogParser {
public:
    VerilogParser(std::vector<Token> tokens, std::string path, Design& design, const Library& library,
                  std::unordered_map<std::string, int>& net_index, std::unordered_map<std::string, int>& instance_index)
        : tokens_(std::move(tokens)), path_(std::move(path)), design_(design), library_(library),
          net_index_(net_index), instance_index_(instance_index) {}

    void parse() {
        expect_word("module");
        design_.module = identifier();
        if (accept("(")) {
            while (!accept(")")) {
                identifier();
                accept(",");
            }
        }
        expect(";");
        for (;;) {
            const Token& token = peek();
            if (token.identifier && token.text == "endmodule") { ++pos_; break; }
            if (token.identifier && (token.text == "input" || token.text == "output" || token.text == "inout" || token.text == "wire"))
                declaration();
            else if (token.identifier && token.text == "assign")
                assign();
            else if (token.identifier)
                instance();
            else
                fail("unexpected '" + token.text + "'");
        }
        for (auto& [source, target] : assigns_) link(source, target);
    }

private:
    struct Vector {
        int msb = 0;
        int lsb = 0;
    };

    [[noreturn]] void fail(const std::string& why) const {
        int line = pos_ < tokens_.size() ? tokens_[pos_].line : -1;
        throw Error(path_ + " line " + std::to_string(line) + ": " + why);
    }
    const Token& peek() const {
        if (pos_ >= tokens_.size()) fail("unexpected end of file");
        return tokens_[pos_];
    }
    bool accept(const char* text) {
        if (pos_ < tokens_.size() && !tokens_[pos_].identifier && tokens_[pos_].text == text) { ++pos_; return true; }
        return false;
    }
    void expect(const char* text) {
        if (!accept(text)) fail(std::string("expected '") + text + "', found '" + peek().text + "'");
    }
    void expect_word(const char* text) {
        if (!peek().identifier || peek().text != text) fail(std::string("expected ") + text);
        ++pos_;
    }
    std::string identifier() {
        if (!peek().identifier) fail("expected a name, found '" + peek().text + "'");
        return tokens_[pos_++].text;
    }
    int number() {
        const Token& token = peek();
        if (token.identifier || token.text.empty() || !std::isdigit(static_cast<unsigned char>(token.text[0]))) fail("expected a number");
        ++pos_;
        return std::stoi(token.text);
    }

    int new_net(const std::string& key) {
        auto it = net_index_.find(key);
        if (it != net_index_.end()) fail("net " + display_name(key) + " declared twice");
        int index = static_cast<int>(design_.nets.size());
        Net net;
        net.name = display_name(key);
        design_.nets.push_back(net);
        net_index_[key] = index;
        return index;
    }

    int constant_net(int value) {
        std::string key = value ? "1'b1" : "1'b0";
        auto it = net_index_.find(key);
        if (it != net_index_.end()) return it->second;
        int index = static_cast<int>(design_.nets.size());
        Net net;
        net.name = key;
        net.constant = value;
        design_.nets.push_back(net);
        net_index_[key] = index;
        return index;
    }

    void declaration() {
        std::string kind = identifier();
        if (kind == "inout") fail("inout ports are not modelled");
        bool vector = false;
        Vector range;
        if (accept("[")) {
            range.msb = number();
            expect(":");
            range.lsb = number();
            expect("]");
            vector = true;
        }
        for (;;) {
            std::string name = identifier();
            if (kind == "wire") {
                if (ports_.count(name)) {
                    // A wire line repeating a port declaration.
                } else if (vector) {
                    vectors_[name] = range;
                    for (int bit : bits(range)) new_net(bit_key(name, bit));
                } else {
                    new_net(name);
                }
            } else {
                Port port;
                port.name = name;
                port.input = kind == "input";
                int low = std::min(range.msb, range.lsb);
                int high = std::max(range.msb, range.lsb);
                port.width = vector ? high - low + 1 : 1;
                port.lsb = low;
                int index = static_cast<int>(design_.ports.size());
                for (int bit = 0; bit < port.width; ++bit) {
                    std::string key = vector ? bit_key(name, low + bit) : name;
                    int net = new_net(key);
                    port.nets.push_back(net);
                    if (port.input) {
                        design_.nets[net].input_port = index;
                        design_.nets[net].input_bit = bit;
                    } else {
                        design_.nets[net].output_ports.push_back({index, bit});
                    }
                }
                if (vector) vectors_[name] = range;
                ports_.insert(name);
                design_.ports.push_back(port);
            }
            if (accept(",")) continue;
            expect(";");
            break;
        }
    }

    static std::vector<int> bits(const Vector& range) {
        std::vector<int> list;
        int step = range.msb >= range.lsb ? -1 : 1;
        for (int bit = range.msb;; bit += step) {
            list.push_back(bit);
            if (bit == range.lsb) break;
        }
        return list;
    }

    int lookup(const std::string& key) {
        auto it = net_index_.find(key);
        if (it == net_index_.end()) fail("undeclared net " + display_name(key));
        return it->second;
    }

    // Net list of an expression, most significant bit first.
    std::vector<int> expression() {
        std::vector<int> list;
        if (accept("{")) {
            for (;;) {
                auto part = expression();
                list.insert(list.end(), part.begin(), part.end());
                if (accept(",")) continue;
                expect("}");
                break;
            }
            return list;
        }
        const Token& token = peek();
        if (!token.identifier) {
            static const std::regex literal(R"((\d*)'([bBhHdD])([0-9a-fA-FxXzZ_]+))");
            std::smatch match;
            if (!std::regex_match(token.text, match, literal)) fail("unparsed expression '" + token.text + "'");
            ++pos_;
            int width = match[1].length() ? std::stoi(match[1]) : 32;
            std::string digits = match[3];
            digits.erase(std::remove(digits.begin(), digits.end(), '_'), digits.end());
            unsigned long long value = 0;
            char base = static_cast<char>(std::tolower(match[2].str()[0]));
            for (char digit : digits) {
                if (digit == 'x' || digit == 'X' || digit == 'z' || digit == 'Z') fail("unknown constant bits are not modelled");
                int radix = base == 'b' ? 2 : base == 'h' ? 16 : 10;
                value = value * radix + static_cast<unsigned long long>(std::stoi(std::string(1, digit), nullptr, 16));
            }
            for (int bit = width - 1; bit >= 0; --bit) list.push_back(constant_net(bit < 64 ? static_cast<int>(value >> bit & 1) : 0));
            return list;
        }
        std::string name = identifier();
        if (accept("[")) {
            int high = number();
            int low = high;
            if (accept(":")) low = number();
            expect("]");
            Vector range{high, low};
            for (int bit : bits(range)) list.push_back(lookup(bit_key(name, bit)));
            return list;
        }
        auto vector = vectors_.find(name);
        if (vector != vectors_.end()) {
            for (int bit : bits(vector->second)) list.push_back(lookup(bit_key(name, bit)));
            return list;
        }
        list.push_back(lookup(name));
        return list;
    }

    void assign() {
        expect_word("assign");
        auto target = expression();
        expect("=");
        auto source = expression();
        expect(";");
        if (target.size() != source.size()) fail("assign of unequal widths");
        for (size_t i = 0; i < target.size(); ++i) assigns_.push_back({source[i], target[i]});
    }

    // An assign joins the target net into the source net; the target keeps
    // its output ports.
    void link(int source, int target) {
        Net& from = design_.nets[target];
        Net& to = design_.nets[source];
        if (from.driver.instance >= 0 || from.input_port >= 0 || from.constant >= 0)
            throw Error(path_ + ": assign to a driven net " + from.name);
        if (!from.loads.empty()) throw Error(path_ + ": assign target " + from.name + " has loads, which is not modelled");
        for (auto& port : from.output_ports) {
            to.output_ports.push_back(port);
            design_.ports[port.first].nets[port.second] = source;
        }
        from.output_ports.clear();
    }

    void instance() {
        std::string type_name = identifier();
        if (accept("#")) fail("parameters on instance of " + type_name);
        std::string name = identifier();
        const CellType* type = library_.find(type_name);
        if (!type) fail("unknown cell type " + type_name + " (instance " + name + ")");
        Instance inst;
        inst.name = name;
        inst.type = type;
        inst.spare = name.rfind("spare_", 0) == 0;
        inst.nets.resize(type->pins.size());
        for (size_t p = 0; p < type->pins.size(); ++p) inst.nets[p].assign(type->pins[p].width, -1);
        int index = static_cast<int>(design_.instances.size());
        if (instance_index_.count(name)) fail("instance " + name + " declared twice");
        expect("(");
        std::set<int> seen;
        while (!accept(")")) {
            expect(".");
            std::string pin_name = identifier();
            int pin = type->pin_index(pin_name);
            if (pin < 0) fail(type_name + " has no pin " + pin_name);
            if (!seen.insert(pin).second) fail("pin " + pin_name + " of " + name + " connected twice");
            expect("(");
            std::vector<int> list;
            if (!accept(")")) {
                list = expression();
                expect(")");
            }
            accept(",");
            if (list.empty()) continue;
            int width = type->pins[pin].width;
            if (static_cast<int>(list.size()) != width)
                fail("pin " + pin_name + " of " + name + " takes " + std::to_string(width) + " bits, not " + std::to_string(list.size()));
            for (int bit = 0; bit < width; ++bit) {
                int net = list[width - 1 - bit];
                inst.nets[pin][bit] = net;
                PinRef ref{index, pin, bit};
                Net& target = design_.nets[net];
                if (type->pins[pin].direction == PinDirection::Output) {
                    if (target.driver.instance >= 0 || target.input_port >= 0 || target.constant >= 0)
                        fail("net " + target.name + " has two drivers");
                    target.driver = ref;
                } else {
                    target.loads.push_back(ref);
                }
            }
        }
        expect(";");
        instance_index_[name] = index;
        design_.instances.push_back(std::move(inst));
    }

    std::vector<Token> tokens_;
    std::string path_;
    Design& design_;
    const Library& library_;
    std::unordered_map<std::string, int>& net_index_;
    std::unordered_map<std::string, int>& instance_index_;
    std::map<std::string, Vector> vectors_;
    std::set<std::string> ports_;
    std::vector<std::pair<int, int>> assigns_;
    size_t pos_ = 0;
};

std::string unescape(const std::string& text) {
    std::string plain;
    for (char c : text)
        if (c != '\\') plain += c;
    return plain;
}

bool is_buffer(const Instance& inst, bool& inverting) {
    const CellType& type = *inst.type;
    if (type.kind != CellKind::Combinational || type.inputs.size() != 1 || type.outputs.size() != 1) return false;
    uint64_t table = type.functions[0].table;
    if (table == 0x2) { inverting = false; return true; }
    if (table == 0x1) { inverting = true; return true; }
    return false;
}

}  // namespace

// ---------------------------------------------------------------
// Design
// ---------------------------------------------------------------
void Design::read_verilog(const std::string& path, const Library& library) {
    std::ifstream in(path, std::ios::binary);
    if (!in) throw Error("cannot read " + path);
    std::ostringstream text;
    text << in.rdbuf();
    VerilogParser parser(tokenize_verilog(text.str(), path), path, *this, library, net_index_, instance_index_);
    parser.parse();

    for (const Net& net : nets) {
        bool driven = net.driver.instance >= 0 || net.input_port >= 0 || net.constant >= 0;
        if (!driven && (!net.loads.empty() || !net.output_ports.empty()))
            throw Error(path + ": net " + net.name + " has loads but no driver");
    }
}

int Design::port_index(const std::string& name) const {
    for (size_t i = 0; i < ports.size(); ++i)
        if (ports[i].name == name) return static_cast<int>(i);
    return -1;
}

int Design::port_net(const std::string& name, int bit) const {
    int index = port_index(name);
    if (index < 0) throw Error("the netlist has no port " + name);
    const Port& port = ports[index];
    if (bit < 0 || bit >= port.width) throw Error("port " + name + " has no bit " + std::to_string(bit));
    return port.nets[bit];
}

int Design::find_instance(const std::string& name) const {
    auto it = instance_index_.find(name);
    return it == instance_index_.end() ? -1 : it->second;
}

std::string Design::pin_name(const PinRef& ref) const {
    const Instance& inst = instances[ref.instance];
    std::string text = inst.name + "/" + inst.type->pins[ref.pin].name;
    if (inst.type->pins[ref.pin].width > 1) text += "[" + std::to_string(ref.bit) + "]";
    return text;
}

// ---------------------------------------------------------------
// Chain report
// ---------------------------------------------------------------
std::vector<ChainRow> read_chain_report(const std::string& path) {
    std::ifstream in(path);
    if (!in) throw Error("cannot read " + path);
    std::regex header(R"(^chain\s+clock\s+flops\s+first\s+last\s*$)");
    std::regex row(R"(^(\d+)\s+(\S+)\s+(\d+)\s+(\S+)\s+(\S+)\s*$)");
    std::vector<ChainRow> rows;
    std::string line;
    int number = 0;
    bool seen_header = false;
    while (std::getline(in, line)) {
        ++number;
        if (line.find_first_not_of(" \t\r") == std::string::npos) continue;
        std::smatch match;
        if (!seen_header) {
            if (!std::regex_match(line, match, header)) throw Error(path + " line " + std::to_string(number) + ": no chain table header");
            seen_header = true;
            continue;
        }
        if (!std::regex_match(line, match, row)) throw Error(path + " line " + std::to_string(number) + ": unparsed: " + line);
        ChainRow entry;
        entry.index = std::stoi(match[1]);
        entry.clock = match[2];
        entry.flops = std::stoi(match[3]);
        entry.first = unescape(match[4]);
        entry.last = unescape(match[5]);
        rows.push_back(entry);
    }
    if (rows.empty()) throw Error(path + ": no chains");
    std::sort(rows.begin(), rows.end(), [](const ChainRow& a, const ChainRow& b) { return a.index < b.index; });
    for (size_t i = 0; i < rows.size(); ++i)
        if (rows[i].index != static_cast<int>(i)) throw Error(path + ": chains are not numbered 0 to " + std::to_string(rows.size() - 1));
    return rows;
}

// ---------------------------------------------------------------
// Chain tracing
// ---------------------------------------------------------------
std::string clock_source(const Design& design, int net) {
    for (int steps = 0; steps < 1000 && net >= 0; ++steps) {
        const Net& n = design.nets[net];
        if (n.input_port >= 0) return design.ports[n.input_port].name;
        if (n.driver.instance < 0) return "";
        const Instance& inst = design.instances[n.driver.instance];
        bool inverting = false;
        if (inst.type->kind == CellKind::ClockGate) {
            net = inst.net(inst.type->pin_index("CLK"));
        } else if (is_buffer(inst, inverting)) {
            net = inst.net(inst.type->inputs[0]);
        } else {
            return "";
        }
    }
    return "";
}

std::vector<Chain> trace_chains(const Design& design, const std::vector<ChainRow>& report) {
    int scan_in = design.port_index("scan_in");
    int scan_out = design.port_index("scan_out");
    if (scan_in < 0 || scan_out < 0) throw Error("the netlist has no scan_in or scan_out port");
    if (design.ports[scan_in].width != static_cast<int>(report.size()) || design.ports[scan_out].width != static_cast<int>(report.size()))
        throw Error("the chain report lists " + std::to_string(report.size()) + " chains, the scan ports have " +
                    std::to_string(design.ports[scan_in].width));

    std::vector<int> chain_of(design.instances.size(), -1);
    std::vector<Chain> chains;
    for (const ChainRow& row : report) {
        Chain chain;
        chain.index = row.index;
        chain.scan_in = design.ports[scan_in].nets[row.index];
        chain.scan_out = design.ports[scan_out].nets[row.index];
        int net = chain.scan_in;
        bool inverted = false;
        std::string where = "chain " + std::to_string(row.index);
        for (;;) {
            // Search the buffer tree of this net for the next SCD pin or scan_out.
            struct Step { int net; bool inverted; };
            std::vector<Step> frontier{{net, inverted}};
            std::vector<std::pair<int, bool>> targets;   // flop instance, inversion
            bool reached_out = false;
            bool out_inverted = false;
            for (size_t k = 0; k < frontier.size(); ++k) {
                const Net& n = design.nets[frontier[k].net];
                for (auto& port : n.output_ports)
                    if (port.first == scan_out && port.second == row.index) { reached_out = true; out_inverted = frontier[k].inverted; }
                for (const PinRef& load : n.loads) {
                    const Instance& inst = design.instances[load.instance];
                    bool inverting = false;
                    if (inst.type->kind == CellKind::ScanFlop && inst.type->role[load.pin] == FlopSCD) {
                        targets.push_back({load.instance, frontier[k].inverted});
                    } else if (is_buffer(inst, inverting)) {
                        int out = inst.net(inst.type->outputs[0]);
                        if (out >= 0) frontier.push_back({out, frontier[k].inverted != inverting});
                        if (frontier.size() > 10000) throw Error(where + ": the buffer tree does not end");
                    }
                }
            }
            if (targets.size() + (reached_out ? 1 : 0) > 1)
                throw Error(where + ": the scan path branches after " + std::to_string(chain.flops.size()) + " flops");
            if (reached_out) {
                chain.out_inverted = out_inverted;
                break;
            }
            if (targets.empty())
                throw Error(where + ": the scan path ends after " + std::to_string(chain.flops.size()) + " flops without reaching scan_out");
            int flop = targets[0].first;
            if (chain_of[flop] >= 0) throw Error(where + ": flop " + design.instances[flop].name + " is on two chains or a loop");
            chain_of[flop] = row.index;
            chain.flops.push_back(flop);
            chain.inverted.push_back(targets[0].second);
            const Instance& inst = design.instances[flop];
            int q = inst.type->pin_index("Q");
            int qn = inst.type->pin_index("Q_N");
            int q_net = inst.net(q);
            int qn_net = qn >= 0 ? inst.net(qn) : -1;
            // The next link leaves from Q, or from Q_N with an inversion.
            auto leads_on = [&](int start) {
                if (start < 0) return false;
                std::vector<int> queue{start};
                for (size_t k = 0; k < queue.size(); ++k) {
                    const Net& n = design.nets[queue[k]];
                    for (auto& port : n.output_ports)
                        if (port.first == scan_out && port.second == row.index) return true;
                    for (const PinRef& load : n.loads) {
                        const Instance& next = design.instances[load.instance];
                        bool inverting = false;
                        if (next.type->kind == CellKind::ScanFlop && next.type->role[load.pin] == FlopSCD) return true;
                        if (is_buffer(next, inverting) && next.net(next.type->outputs[0]) >= 0) queue.push_back(next.net(next.type->outputs[0]));
                    }
                }
                return false;
            };
            bool from_q = leads_on(q_net);
            bool from_qn = leads_on(qn_net);
            if (from_q == from_qn) throw Error(where + ": flop " + inst.name + " has no single scan output");
            net = from_q ? q_net : qn_net;
            inverted = targets[0].second != !from_q;
        }
        if (static_cast<int>(chain.flops.size()) != row.flops)
            throw Error(where + ": traced " + std::to_string(chain.flops.size()) + " flops, the chain report " + std::to_string(row.flops));
        // The report's end flops are only compared; the lengths are the rule.
        if (design.instances[chain.flops.front()].name != row.first || design.instances[chain.flops.back()].name != row.last)
            std::printf("chain %d: the chain report names %s to %s, the netlist %s to %s\n", row.index, row.first.c_str(), row.last.c_str(),
                        design.instances[chain.flops.front()].name.c_str(), design.instances[chain.flops.back()].name.c_str());
        std::string expected = row.index == static_cast<int>(report.size()) - 1 ? "clk_axi" : "clk_core";
        if (row.clock != expected) throw Error(where + " is on " + row.clock + " in the chain report, not " + expected);
        for (int flop : chain.flops) {
            const Instance& inst = design.instances[flop];
            std::string clock = clock_source(design, inst.net(inst.type->pin_index("CLK")));
            if (clock != expected) throw Error(where + ": flop " + inst.name + " is clocked from '" + clock + "', not " + expected);
        }
        chain.clock = expected;
        chains.push_back(chain);
    }
    return chains;
}

}  // namespace atpg
