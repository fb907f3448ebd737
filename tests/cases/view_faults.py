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
OPTIONAL = ["awg_capture.sdc"]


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


# Drops the parasitics of the first net that has loads
def spef_net(text):
    net = re.search(r"^\*D_NET .*?^\*END\n", text, re.M | re.S)
    return text[: net.start()] + text[net.end():]


# fault: (view changed, change, failure that the read-back must print)
FAULTS = {
    "lef_truncated":     ("awg.lef", truncated, "lef read"),
    "lef_top_metal2":    ("awg.lef", lef_top_metal2, "lef chip layers"),
    "lef_pin_layer":     ("awg.lef", lef_pin_layer, "lef pin layers"),
    "liberty_truncated": (f"awg_{SLOW}.lib", truncated, "liberty read"),
    "liberty_hold":      (f"awg_{FAST}.lib", liberty_hold, "liberty arcs"),
    "netlist_truncated": ("awg.v", truncated, "netlist read"),
    "spef_net":          (f"awg_{SLOW}.spef", spef_net, "parasitics annotation"),
    "gds_truncated":     ("awg.gds", None, "gds read"),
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
