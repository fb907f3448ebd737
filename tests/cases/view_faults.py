# ---------------------------------------------------------------
# view_faults.py  faulted copies of the awg hand-off views
# ---------------------------------------------------------------

import os
import re
import sys

SLOW = "slow_1p08V_125C"
FAST = "fast_1p32V_m40C"
VIEWS = ["awg.gds", "awg.lef", "awg.v", "awg_physical.v", f"awg_{SLOW}.spef", f"awg_{FAST}.spef",
         f"awg_{SLOW}.lib", f"awg_{FAST}.lib", "awg_func.sdc", "awg_shift.sdc"]
OPTIONAL = ["awg_capture.sdc"] + [f"awg_{mode}_{corner}.lib"
                                   for mode in ("shift", "capture") for corner in (SLOW, FAST)]


def truncated(text):
    return text[: len(text) // 2]


def lef_top_metal2(text):
    return re.sub(r"^(  OBS\n)", r"\1    LAYER TopMetal2 ;\n     RECT  0 0 10 10 ;\n", text, count=1, flags=re.M)


def lef_pin_layer(text):
    pin = re.search(r"^  PIN ts_strobe\n.*?^  END ts_strobe\n", text, re.M | re.S)
    moved = pin.group(0).replace("LAYER Metal3 ;", "LAYER Metal4 ;")
    return text[: pin.start()] + moved + text[pin.end():]


# Removes the hold groups of ts_strobe, which the constraints time
def liberty_hold(text):
    start = text.index('pin("ts_strobe")')
    depth = 0
    for end in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[end], 0)
        if depth == 0:
            break
    pin = text[start:end]
    groups = re.split(r"(?=^\s*timing\(\) \{)", pin, flags=re.M)
    kept = [group for group in groups if "timing_type : hold_rising" not in group]
    return text[:start] + "".join(kept) + text[end:]


# Span of the group that opens at or after start, closing brace included
def group_span(text, start):
    depth = 0
    for end in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[end], 0)
        if depth == 0:
            return start, end + 1
    sys.exit(f"view_faults: unclosed group at {start}")


# Applies change to the text of one pin's group
def change_pin(text, name, change):
    start, end = group_span(text, text.index(f'    pin("{name}") {{'))
    return text[:start] + change(text[start:end]) + text[end:]


# Timing groups of a pin, as (start, end, related pin, timing type)
def timing_groups(pin):
    groups = []
    for found in re.finditer(r"^      timing\(\) \{", pin, re.M):
        start, end = group_span(pin, found.start())
        kind = re.search(r'related_pin : "([^"]+)";\s*timing_type : (\w+);', pin[start:end])
        groups.append((start, end, kind.group(1), kind.group(2)))
    return groups


# Keeps the timing groups of a pin that keep() accepts
def drop_groups(pin, keep):
    kept, at = [], 0
    for start, end, related, kind in timing_groups(pin):
        if not keep(related, kind):
            kept.append(pin[at:start].rstrip(" "))
            at = end + 1
    return "".join(kept) + pin[at:]


# Adds a timing group at the end of a pin
def add_group(pin, related, kind):
    group = (f'      timing() {{\n        related_pin : "{related}";\n        timing_type : {kind};\n'
             f'        rise_constraint(scalar) {{\n          values("0.10000");\n        }}\n      }}\n')
    close = pin.rindex("    }")
    return pin[:close] + group + pin[close:]


# Moves every value of the named tables of a pin's timing groups by shift
def shift_tables(pin, tables, shift):
    def moved(found):
        values = re.sub(r"-?\d+\.\d+", lambda number: f"{float(number.group(0)) + shift:.5f}", found.group(2))
        return found.group(1) + values
    pattern = r"((?:%s)\(\w+\) \{\s*values\()([^;]*)" % "|".join(tables)
    return re.sub(pattern, moved, pin)


# Test-mode models: scan_in[0] without its setup, arcs on the ports that
# case analysis holds, a reset with a removal arc, without its recovery
# arc or with a bound other than the constraints' own
def shift_scan_in(text):
    return change_pin(text, "scan_in[0]", lambda pin: drop_groups(pin, lambda related, kind: kind != "setup_rising"))


def shift_scan_en(text):
    return change_pin(text, "scan_en", lambda pin: add_group(pin, "clk_core", "setup_rising"))


def capture_removal(text):
    return change_pin(text, "rst_core_n", lambda pin: add_group(pin, "clk_core", "removal_rising"))


def capture_recovery(text):
    return change_pin(text, "rst_axi_n", lambda pin: drop_groups(pin, lambda related, kind: kind != "recovery_rising"))


def shift_bound(text):
    return change_pin(text, "rst_core_n", lambda pin: pin.replace('values("16.00000")', 'values("12.00000")', 1))


def capture_test_mode(text):
    return change_pin(text, "test_mode", lambda pin: add_group(pin, "clk_core", "hold_rising"))


# Models that read a port optimistic: the setup of scan_in[0] 20 ps lower,
# and the clock to output of scan_out[0] 60 ps shorter, well past the
# pessimism of 5 to 70 ps that the outputs show
def compare_setup(text):
    return change_pin(text, "scan_in[0]", lambda pin: shift_tables(pin, ["rise_constraint", "fall_constraint"], -0.02))


def compare_output(text):
    return change_pin(text, "scan_out[0]", lambda pin: shift_tables(pin, ["cell_rise", "cell_fall"], -0.06))


# Drops the parasitics of the first net that has loads
def spef_net(text):
    net = re.search(r"^\*D_NET .*?^\*END\n", text, re.M | re.S)
    return text[: net.start()] + text[net.end():]


# fault: (view changed, change, failure that the read-back must print)
FAULTS = {
    "lef_truncated":             ("awg.lef", truncated, "lef read"),
    "lef_top_metal2":            ("awg.lef", lef_top_metal2, "lef chip layers"),
    "lef_pin_layer":             ("awg.lef", lef_pin_layer, "lef pin layers"),
    "liberty_truncated":         (f"awg_{SLOW}.lib", truncated, "liberty read"),
    "liberty_hold":              (f"awg_{FAST}.lib", liberty_hold, "liberty arcs"),
    "netlist_truncated":         ("awg.v", truncated, "netlist read"),
    "spef_net":                  (f"awg_{SLOW}.spef", spef_net, "parasitics annotation"),
    "gds_truncated":             ("awg.gds", None, "gds read"),
    "liberty_shift_scan_in":     (f"awg_shift_{FAST}.lib", shift_scan_in, "liberty arcs"),
    "liberty_shift_scan_en":     (f"awg_shift_{SLOW}.lib", shift_scan_en, "liberty case ports"),
    "liberty_shift_bound":       (f"awg_shift_{FAST}.lib", shift_bound, "liberty reset bound"),
    "liberty_capture_removal":   (f"awg_capture_{SLOW}.lib", capture_removal, "liberty resets"),
    "liberty_capture_recovery":  (f"awg_capture_{FAST}.lib", capture_recovery, "liberty resets"),
    "liberty_capture_test_mode": (f"awg_capture_{FAST}.lib", capture_test_mode, "liberty case ports"),
    "compare_shift_setup":       (f"awg_shift_{SLOW}.lib", compare_setup, "setup reads more than 0.010 ns from flat"),
    "compare_capture_output":    (f"awg_capture_{FAST}.lib", compare_output, "setup reads optimistic"),
}

fault, views, faulted = sys.argv[1:4]
view, change, failure = FAULTS[fault]
os.makedirs(faulted)
present = [name for name in OPTIONAL if os.path.exists(os.path.join(views, name))]
for name in VIEWS + present:
    if name != view:
        os.symlink(os.path.relpath(os.path.join(views, name), faulted), os.path.join(faulted, name))

if change is None:
    data = open(os.path.join(views, view), "rb").read()
    open(os.path.join(faulted, view), "wb").write(data[: len(data) // 2])
else:
    text = open(os.path.join(views, view)).read()
    changed = change(text)
    if changed == text:
        sys.exit(f"view_faults: {fault} left {view} unchanged")
    open(os.path.join(faulted, view), "w").write(changed)

open(os.path.join(faulted, "expected.txt"), "w").write(failure + "\n")
