// ---------------------------------------------------------------
// netlist.h  flat structural netlist, chains and clock domains
// ---------------------------------------------------------------
#pragma once

#include <string>
#include <unordered_map>
#include <vector>

#include "library.h"

namespace atpg {

struct PinRef {
    int instance = -1;
    int pin = -1;
    int bit = 0;
};

struct Net {
    std::string name;
    PinRef driver;                 // instance -1 when a port or constant drives it
    int input_port = -1;           // index into Design::ports
    int input_bit = 0;
    int constant = -1;             // 0 or 1 for a literal
    std::vector<PinRef> loads;
    std::vector<std::pair<int, int>> output_ports;  // port, bit
};

struct Instance {
    std::string name;
    const CellType* type = nullptr;
    std::vector<std::vector<int>> nets;  // per cell pin, per bit (bit 0 first); -1 open
    bool spare = false;

    int net(int pin, int bit = 0) const { return nets[pin][bit]; }
};

struct Port {
    std::string name;
    bool input = true;
    int width = 1;
    int lsb = 0;
    std::vector<int> nets;               // per bit, bit 0 first
};

struct Chain {
    int index = 0;
    std::string clock;
    int scan_in = -1;                    // net
    int scan_out = -1;                   // net
    std::vector<int> flops;              // instances, scan_in side first
    std::vector<bool> inverted;          // loaded value reaches flop k inverted
    bool out_inverted = false;           // last flop reaches scan_out inverted
};

struct ChainRow {
    int index = 0;
    std::string clock;
    int flops = 0;
    std::string first;
    std::string last;
};

class Design {
public:
    void read_verilog(const std::string& path, const Library& library);

    std::vector<Net> nets;
    std::vector<Instance> instances;
    std::vector<Port> ports;
    std::string module;

    int port_index(const std::string& name) const;
    int port_net(const std::string& name, int bit = 0) const;
    int find_instance(const std::string& name) const;
    std::string pin_name(const PinRef& ref) const;

private:
    std::unordered_map<std::string, int> net_index_;
    std::unordered_map<std::string, int> instance_index_;
};

std::vector<ChainRow> read_chain_report(const std::string& path);

// Traces scan_in[k] through SCD pins and buffers to scan_out[k], checks the
// lengths, ends and clocks against the report, and fails on any mismatch.
std::vector<Chain> trace_chains(const Design& design, const std::vector<ChainRow>& report);

// The clock port that reaches a clock pin through buffers and clock gates,
// or an empty string.
std::string clock_source(const Design& design, int net);

}  // namespace atpg
