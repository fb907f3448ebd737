# ---------------------------------------------------------------
# kit_models.py  kit cell and SRAM models for simulation
# ---------------------------------------------------------------
import os
import re
import shlex
import subprocess

SRAMS = ["RM_IHPSG13_1P_512x64_c2_bm_bist.v", "RM_IHPSG13_1P_256x32_c2_bm_bist.v",
         "RM_IHPSG13_2P_256x32_c2_bm_bist.v", "RM_IHPSG13_1P_1024x64_c2_bm_bist.v",
         "RM_IHPSG13_1P_512x32_c2_bm_bist.v", "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
         "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]

# The kit's flops drive Q with no delay. Behind a clock gate or a clock
# buffer the edge arrives a delta later, so a flop there can take its
# neighbour's new value and a bit is lost. The run-time copy gives every
# flop and latch output 0.1 ns.
Q_OUTPUT = re.compile(r"^(\s*)buf \((Q|Q_N), ", re.M)
Q_DELAY = r"\1buf #(0.1) (\2, "


class CheckError(Exception):
    pass


def kit_paths():
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise CheckError("PDK_ROOT is not set")
    cells = os.path.join(pdk, "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "verilog")
    srams = os.path.join(pdk, "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog")
    return cells, srams


def cell_models(work):
    """Model files: the kit's primitives, a copy of its cells with delayed
    flop outputs, and its SRAMs."""
    cells, srams = kit_paths()
    primitives = os.path.join(cells, "sg13g2_udp.v")
    library = os.path.join(cells, "sg13g2_stdcell.v")
    models = [primitives, library] + [os.path.join(srams, name) for name in SRAMS]
    for path in models:
        if not os.path.exists(path):
            raise CheckError("missing %s" % path)
    with open(library) as handle:
        text = handle.read()
    delayed, count = Q_OUTPUT.subn(Q_DELAY, text)
    if count == 0:
        raise CheckError("no flop output found to delay in %s" % library)
    os.makedirs(work, exist_ok=True)
    copy = os.path.join(work, "sg13g2_stdcell_delayed.v")
    with open(copy, "w") as handle:
        handle.write(delayed)
    return [primitives, copy] + models[2:]


def simulate(simulator, sources, plusargs, log, timeout, cwd):
    """Runs the simulator on the sources and returns its exit code."""
    command = shlex.split(simulator) + sources + plusargs
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, cwd=cwd, stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=timeout)
    except FileNotFoundError:
        raise CheckError("%s is not installed" % command[0])
    except subprocess.TimeoutExpired:
        raise CheckError("the simulation timed out after %d s (log %s)" % (timeout, log))
    return result.returncode


def read_lines(log):
    try:
        with open(log) as handle:
            return handle.read().splitlines()
    except OSError as error:
        raise CheckError("cannot read %s: %s" % (log, error))
