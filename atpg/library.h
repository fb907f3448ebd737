// ---------------------------------------------------------------
// library.h  cell and macro models for the pattern generator
// ---------------------------------------------------------------
#pragma once

#include <cstdint>
#include <map>
#include <stdexcept>
#include <string>
#include <vector>

namespace atpg {

struct Error : std::runtime_error {
    explicit Error(const std::string& text) : std::runtime_error(text) {}
};

// One product term over a cell's inputs: bit i of pos (neg) asks input i
// to be 1 (0).
struct Cube {
    uint8_t pos = 0;
    uint8_t neg = 0;
};

// Every prime implicant of the function and of its complement, so that a
// three-valued evaluation is exact: the output is known wherever all
// completions of the unknown inputs agree.
// Kernels for the usual shapes, matched by truth table in pin order.
enum Kernel : uint8_t { KernelCubes, KernelAnd, KernelOr, KernelXor, KernelAo21, KernelOa21, KernelAo22, KernelAo221, KernelMux2 };

struct Function {
    std::vector<Cube> on;
    std::vector<Cube> off;
    uint64_t table = 0;
    int inputs = 0;
    Kernel kernel = KernelCubes;
    uint8_t invert_inputs = 0;
    bool invert_output = false;
};

enum class CellKind { Combinational, ScanFlop, ClockGate, Macro };

enum class PinDirection { Input, Output };

struct CellPin {
    std::string name;
    PinDirection direction = PinDirection::Input;
    int width = 1;
};

// Pin roles of the hand-written sequential models
enum FlopPin { FlopD, FlopSCD, FlopSCE, FlopCLK, FlopRESET, FlopQ, FlopQN, FlopPins };
enum GatePin { GateGATE, GateSCE, GateCLK, GateGCLK, GatePins };

struct CellType {
    std::string name;
    CellKind kind = CellKind::Combinational;
    std::vector<CellPin> pins;
    std::vector<int> inputs;             // pin indices, function variable order
    std::vector<int> outputs;            // pin indices
    std::vector<Function> functions;     // one per output
    std::vector<int> role;               // flop or gate role per pin
    int macro_ports = 0;                 // 1 or 2 for SRAM macros
    int address_bits = 0;
    int data_bits = 0;

    int pin_index(const std::string& pin) const;
};

class Library {
public:
    void read_liberty(const std::string& path);
    void read_macro(const std::string& verilog_path, const std::string& name);

    const CellType* find(const std::string& name) const;
    const std::map<std::string, CellType>& cells() const { return cells_; }

private:
    std::map<std::string, CellType> cells_;
};

Function compile_function(const std::string& expression, const std::vector<std::string>& inputs);

}  // namespace atpg
