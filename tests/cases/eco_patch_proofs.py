#!/usr/bin/env python3
# ---------------------------------------------------------------
# eco_patch_proofs.py  equality proofs of the patch script refused
# ---------------------------------------------------------------
import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import eco_patch  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="the patch script's proofs on pairs of known nets")
    parser.add_argument("--base", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--pair", action="append", required=True,
                        help="BASE:NEW:EXPECTED, a layout net, a new net and whether they are equal (1 or 0)")
    arguments = parser.parse_args()

    os.makedirs(arguments.work, exist_ok=True)
    cells = eco_patch.read_liberty(arguments.liberty)
    base = eco_patch.Netlist(arguments.base, cells)
    new = eco_patch.Netlist(arguments.new, cells)
    base_sim = eco_patch.Simulator(base, cells, eco_patch.VECTOR_WIDTH)
    new_sim = eco_patch.Simulator(new, cells, eco_patch.VECTOR_WIDTH)
    keys = sorted(set(eco_patch.all_keys(base_sim)) | set(eco_patch.all_keys(new_sim)))
    variables = eco_patch.random_variables(keys, eco_patch.VECTOR_WIDTH, random.Random(1))
    base_sim.set_variables(variables)
    new_sim.set_variables(variables)

    failed = 0
    for pair in arguments.pair:
        base_net, new_net, expected = pair.split(":")
        support = new_sim.support(new_net)
        for complement in (False, True):
            if len(support) <= eco_patch.EXACT_SUPPORT:
                method = "enumeration"
                equal = eco_patch.exact_equal(base_sim, new_sim, base_net, new_net, support, complement)
            else:
                method = "SAT"
                equal = eco_patch.proved_equal(base, new, cells, base_sim, new_sim, base_net, new_net, complement,
                                               arguments.work)
            want = expected == "1" and not complement
            verdict = "ok" if equal == want else "WRONG"
            failed += verdict != "ok"
            print(f"PROOF {verdict}: {base_net} {'~' if complement else ''}{new_net}, support {len(support)}, "
                  f"{method}: {'equal' if equal else 'differ'}")
    print(f"proofs {'FAIL' if failed else 'PASS'}: {failed} wrong of {2 * len(arguments.pair)}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
