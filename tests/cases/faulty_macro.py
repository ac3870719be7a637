#!/usr/bin/env python3
"""Copy SRAM models so that one chosen instance stores bit 0 of every word inverted. The instance
is picked at run time with +faulty_macro=PATH, which must match the end of its hierarchical name
(for example u_partition2.g_bank[3].u_bank.u_macro); every other instance stays as it was."""

import argparse
import os
import re
import sys

HOOK = """
  // planted fault, for the memory test's own check
  reg faulty;
  string faulty_path;
  string own_path;

  initial begin
    faulty = 1'b0;
    own_path = $sformatf("%m");
    if ($value$plusargs("faulty_macro=%s", faulty_path) && faulty_path.len() < own_path.len()) begin
      faulty = own_path.substr(own_path.len() - faulty_path.len() - 1, own_path.len() - 1) == {".", faulty_path};
    end
    if (faulty) begin
      $display("planted fault: %m stores bit 0 inverted");
    end
  end

"""

WRITE = "memory[addr_in] <= wd_in;"


def plant(text, path):
    if WRITE not in text:
        raise SystemExit(f"{path}: no plain write found to plant the fault in")
    width = re.search(r"input\s+\[(\d+):0\]\s+wd_in", text)
    if not width:
        raise SystemExit(f"{path}: no wd_in bus found")
    bits = int(width.group(1)) + 1
    memory = re.search(r"\n\s*reg\s+\[\d+:0\]\s+memory\s*\[[^\n]*\n", text)
    if not memory:
        raise SystemExit(f"{path}: no memory array found")
    text = text.replace(WRITE, f"memory[addr_in] <= wd_in ^ {{{{{bits - 1}{{1'b0}}}}, faulty}};")
    return text[:memory.end()] + HOOK + text[memory.end():]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("models", nargs="+", help="clean SRAM models")
    parser.add_argument("--out-dir", required=True)
    args = parser.parse_args()

    os.makedirs(args.out_dir, exist_ok=True)
    for model in args.models:
        name = os.path.splitext(os.path.basename(model))[0]
        out = os.path.join(args.out_dir, f"{name}.sv")
        with open(out, "w") as handle:
            handle.write(plant(open(model).read(), model))
        print(f"{out}: {name} with a fault that +faulty_macro selects")
    return 0


if __name__ == "__main__":
    sys.exit(main())
