#!/usr/bin/env python3
"""Equivalence of three replay reader mutants that no bench run can catch."""

import argparse
import pathlib
import subprocess
import sys

ISSUE = "        if (candidate_port[earlier] == candidate_port[c] && !clear_to_go[earlier])"
BLOCK = "        if (issue[c] && candidate_port[c] == 3'(p)) begin"
AT_LEAST = "        at_least[p][k] = k < (1 << issue_shift) && own < 6'd8 && issue[own[2:0]];"

# name, original line, mutated line, whether it must prove equal
MUTANTS = [
    ("issue_3_5", ISSUE,
     "        if (candidate_port[earlier] == candidate_port[c]"
     " && ((c == 5 && earlier == 3) ? 1'b0 : !clear_to_go[earlier]))",
     True),
    ("block_5_port_0", BLOCK,
     "        if (issue[c] && ((p == 0 && c == 5) ? 1'b0 : candidate_port[c] == 3'(p))) begin",
     True),
    # Port 7's fourth word would be candidate 10 or more, which does not exist.
    ("at_least_7_3", AT_LEAST,
     "        at_least[p][k] = ((p == 7 && k == 3) ? 1'b0 : k < (1 << issue_shift))"
     " && own < 6'd8 && issue[own[2:0]];",
     True),
    # These two change the issue and must fail: candidates 0 and 1 share a
    # port in 1x16 and 2x8, and port 0's fourth word is candidate 3 in 1x16.
    ("issue_0_1", ISSUE,
     "        if (candidate_port[earlier] == candidate_port[c]"
     " && ((c == 1 && earlier == 0) ? 1'b0 : !clear_to_go[earlier]))",
     False),
    ("at_least_0_3", AT_LEAST,
     "        at_least[p][k] = ((p == 0 && k == 3) ? 1'b0 : k < (1 << issue_shift))"
     " && own < 6'd8 && issue[own[2:0]];",
     False),
]

# The induction steps every flop on one clock, so the kit's clock gate cell
# is read as the gate's logic alone, the same in both copies.
GATE_CELL = """module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  assign GCLK = CLK & (ENA | SE);
endmodule
"""

SCRIPT = """read_slang --top rpb_replay_reader --single-unit --ignore-assertions {package} {clock_gate} {gate_cell} {gold}
proc
flatten
rename rpb_replay_reader gold
design -stash gold
read_slang --top rpb_replay_reader --single-unit --ignore-assertions {package} {clock_gate} {gate_cell} {gate}
proc
flatten
rename rpb_replay_reader gate
design -stash gate
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
opt_clean
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple
equiv_induct
equiv_status -assert
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out", type=pathlib.Path)
    parser.add_argument("--seconds", type=int, default=600)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    root = pathlib.Path(__file__).resolve().parents[2]
    package = root / "rtl" / "rpb_pkg.sv"
    gold = root / "rtl" / "rpb_replay_reader.sv"
    clock_gate = root / "rtl" / "rpb_clock_gate.sv"
    gate_cell = args.out / "gate_cell.v"
    gate_cell.write_text(GATE_CELL)
    source = gold.read_text()

    failures = 0
    for name, original, mutated, equal in MUTANTS:
        if source.count(original) != 1:
            print(f"{name}: the line to mutate is not in the RTL once")
            failures += 1
            continue
        gate = args.out / f"{name}.sv"
        gate.write_text(source.replace(original, mutated))
        script = args.out / f"{name}.ys"
        script.write_text(SCRIPT.format(package=package, clock_gate=clock_gate, gate_cell=gate_cell,
                                        gold=gold, gate=gate))
        log = args.out / f"{name}.log"
        try:
            result = subprocess.run(["yosys", "-q", "-l", str(log), str(script)],
                                    stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL,
                                    timeout=args.seconds)
            proved = result.returncode == 0 and "Equivalence successfully proven" in log.read_text()
            verdict = "proved equal" if proved else "not proved"
        except subprocess.TimeoutExpired:
            proved = None
            verdict = f"undecided after {args.seconds} s"
        ok = proved is equal
        print(f"{name}: {verdict}, {'as expected' if ok else 'UNEXPECTED'}")
        failures += 0 if ok else 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
