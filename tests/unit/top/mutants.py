#!/usr/bin/env python3
# Top unit bench mutants

import os
import shutil
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
BUILD = os.environ.get("BUILD_DIR", "/var/cache/canterbury-ifr/top_unit") + "/mutants"

# Give each mutant a name, file, original text, broken text and the test that must catch it
MUTANTS = [
    ("no set hold", "ifr_order.v",
     "wire east_hold = east_blocked[east_head_index];",
     "wire east_hold = 1'b0;", "ordering"),
    ("round robin stuck", "ifr_order.v",
     "round_robin <= ~round_robin;",
     "round_robin <= round_robin;", "ties"),
    ("no half credit bypass", "ifr_order.v",
     "(half_count[i*3 +: 3] != 3'd0) | half_credit[i]",
     "(half_count[i*3 +: 3] != 3'd0)", "throughput"),
    ("no bank credit bypass", "ifr_order.v",
     "(bank_count[i*3 +: 3] != 3'd0) | bank_credit[i]",
     "(bank_count[i*3 +: 3] != 3'd0)", "throughput"),
    ("short credit wait", "ifr_ring_in.v",
     "credit_wait == 5'd16",
     "credit_wait == 5'd8", "reset_credits"),
    ("no downstream credit bypass", "ifr_ring_in.v",
     "((credit_count != 4'd0) | credit_returned)",
     "(credit_count != 4'd0)", "pass_through"),
    ("match on source alone", "ifr_ack.v",
     " & (entry_txn[i*4 +: 4] == slot[35:32]);",
     ";", "ack_slots"),
    ("ready order ignored", "ifr_tracker.v",
     "precedence[i*15 - i*(i-1)/2 + j - i - 1] <= 1'b0;",
     "precedence[i*15 - i*(i-1)/2 + j - i - 1] <= 1'b1;", "ack_order"),
    ("reserved opcode passed on", "ifr_xbar.v",
     "wire [1:0] east_op = {east_opcode[1], east_opcode[0] & ~east_opcode[1]};",
     "wire [1:0] east_op = east_opcode;", "latency"),
    ("debug read ignores flits", "ifr_order.v",
     "bank_ready[dbg_bank] & ~bank_taken;",
     "bank_ready[dbg_bank];", "debug_read"),
]


def main():
    selected = [int(argument) for argument in sys.argv[1:]] or list(range(len(MUTANTS)))
    failures = 0
    for number, (name, filename, original, broken, test) in enumerate(MUTANTS):
        if number not in selected:
            continue
        work = os.path.join(BUILD, str(number))
        shutil.rmtree(work, ignore_errors=True)
        shutil.copytree(os.path.join(ROOT, "rtl"), os.path.join(work, "rtl"))
        path = os.path.join(work, "rtl", "top", filename)
        with open(path) as handle:
            text = handle.read()
        if text.count(original) != 1:
            print(f"mutant {number} ({name}): FAIL, the original text is not found exactly once")
            failures += 1
            continue
        with open(path, "w") as handle:
            handle.write(text.replace(original, broken))

        print(f"mutant {number} ({name}): running test {test}", flush=True)
        environment = dict(os.environ, RTL_DIR=os.path.join(work, "rtl"), BUILD_DIR=work)
        result = subprocess.run([os.path.join(ROOT, "tests", "unit", "top", "run.sh"), test],
                                env=environment, capture_output=True, text=True)
        lines = result.stdout.strip().splitlines()
        last = lines[-1] if lines else ""
        if "build FAIL" in result.stdout or not any("UNIT" in line for line in lines):
            print(f"mutant {number} ({name}): FAIL, the bench did not build or run")
            failures += 1
        elif any(line.strip() == "UNIT FAIL" for line in lines):
            caught = [line.strip() for line in lines if line.strip().startswith("FAIL")]
            print(f"mutant {number} ({name}): caught, {caught[0] if caught else last}")
        else:
            print(f"mutant {number} ({name}): FAIL, survived")
            failures += 1

    print(f"{len(selected) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
