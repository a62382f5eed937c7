#!/usr/bin/env python3
# ==========================================================================
# counter_mutants.py
# Proofs that surviving event counter mutants change nothing
# ==========================================================================
"""Prove that the mutants of dte_counter.sv that survive the mutant draws
cannot change the count of a per-core counter, whose increment is one bit.

Each mutant is proved against the unchanged counter with both copies
started equal and every input free but scan_en, which is held at 0 as in
function. With scan_en at 1 the gate passes every edge, and a saturated
count then wraps in the sum's mutants, which only scan shift can show. The same proof with a two-bit
increment, as the ECC counters have, must fail for the mutants of the
saturating sum, since there the sum reaches 2^32 and the mutant shows.

Exit status 0 when every per-core proof passes and every two-bit proof
fails as expected, 1 otherwise, and 2 when a proof cannot be run or its
result cannot be read.
"""

import argparse
import pathlib
import re
import shutil
import subprocess
import sys

# Mutants of the sign-off's draws: (name, text in the RTL, its mutation)
MUTANTS = [
    ("sum_carry_stuck_0", "count <= sum[32] ? 32'hffff_ffff : sum[31:0];",
     "count <= 1'b0 ? 32'hffff_ffff : sum[31:0];"),
    ("saturation_bit_19", "count <= sum[32] ? 32'hffff_ffff : sum[31:0];",
     "count <= sum[32] ? 32'hfff7_ffff : sum[31:0];"),
    ("load_write_term_stuck_1", "assign load      = !rst_n || write || ",
     "assign load      = 1'b1 || "),
]

# The sum's mutants show with a two-bit increment; the load's never do
SHOWS_WIDE = {"sum_carry_stuck_0", "saturation_bit_19"}

# The kit's integrated clock gate, a latch open while CLK is low
GATE_MODEL = """\
module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  reg enabled;
  always @* if (!CLK) enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule
"""

MITER = """\
module counter_miter #(parameter WIDE = 0) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        write,
  input  logic [31:0] write_data,
  input  logic [3:0]  write_strobe,
  input  logic [1:0]  event_count
);

  logic        scan_en;

  logic [1:0]  increment;
  logic [31:0] count_rtl;
  logic [31:0] count_mutant;
  logic        first = 1'b1;

  assign scan_en   = 1'b0;
  assign increment = WIDE ? event_count : {1'b0, event_count[0]};

  dte_counter u_rtl (
    .clk (clk), .rst_n (rst_n), .scan_en (scan_en), .write (write),
    .write_data (write_data), .write_strobe (write_strobe),
    .increment (increment), .count (count_rtl)
  );

  dte_counter_mutant u_mutant (
    .clk (clk), .rst_n (rst_n), .scan_en (scan_en), .write (write),
    .write_data (write_data), .write_strobe (write_strobe),
    .increment (increment), .count (count_mutant)
  );

  always @($global_clock) first <= 1'b0;

  always @* begin
    if (first) begin
      assume (!clk);
      assume (count_rtl == count_mutant);
    end
    if (!first) assert (count_rtl == count_mutant);
  end

endmodule
"""

SBY = """\
[options]
mode prove
depth 6
multiclock on
timeout {timeout}

[engines]
smtbmc yices

[script]
read -formal -sv dte_clock_gate.sv dte_counter.sv dte_counter_mutant.sv icg_model.v counter_miter.sv
chparam -set WIDE {wide} counter_miter
prep -top counter_miter

[files]
dte_clock_gate.sv
dte_counter.sv
dte_counter_mutant.sv
icg_model.v
counter_miter.sv
"""


def mutate(source, name, text, mutation):
    if source.count(text) != 1:
        raise ValueError(f"mutant {name}: '{text}' found {source.count(text)} times in the counter")
    mutant = source.replace(text, mutation)
    mutant, renamed = re.subn(r"\bmodule\s+dte_counter\b", "module dte_counter_mutant", mutant)
    if renamed != 1:
        raise ValueError(f"mutant {name}: no module dte_counter to rename")
    return mutant


def prove(work, source, gate, name, text, mutation, wide, timeout):
    job = work / f"{name}_{'wide' if wide else 'per_core'}"
    if job.exists():
        shutil.rmtree(job)
    job.mkdir(parents=True)
    (job / "dte_counter.sv").write_text(source)
    (job / "dte_clock_gate.sv").write_text(gate)
    (job / "dte_counter_mutant.sv").write_text(mutate(source, name, text, mutation))
    (job / "icg_model.v").write_text(GATE_MODEL)
    (job / "counter_miter.sv").write_text(MITER)
    (job / "proof.sby").write_text(SBY.format(wide=1 if wide else 0, timeout=timeout))
    result = subprocess.run(["sby", "-f", "proof.sby"], cwd=job, capture_output=True, text=True)
    (job / "sby.log").write_text(result.stdout + result.stderr)
    status = re.findall(r"DONE \((PASS|FAIL|UNKNOWN|TIMEOUT|ERROR)", result.stdout)
    if not status:
        raise RuntimeError(f"{job}: no result in the proof's log")
    if status[-1] not in ("PASS", "FAIL"):
        raise RuntimeError(f"{job}: proof ended {status[-1]}, see sby.log")
    return status[-1]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("counter", help="dte_counter.sv of the release")
    parser.add_argument("--gate", required=True, help="dte_clock_gate.sv of the release")
    parser.add_argument("--work", required=True, help="folder for the proofs")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each proof")
    args = parser.parse_args()

    if shutil.which("sby") is None:
        print("counter_mutants: sby is not on PATH", file=sys.stderr)
        return 2
    work = pathlib.Path(args.work)
    failed = 0
    try:
        source = pathlib.Path(args.counter).read_text()
        gate = pathlib.Path(args.gate).read_text()
        for name, text, mutation in MUTANTS:
            for wide in (False, True):
                status = prove(work, source, gate, name, text, mutation, wide, args.timeout)
                expected = "FAIL" if wide and name in SHOWS_WIDE else "PASS"
                verdict = "as expected" if status == expected else f"expected {expected}"
                increment = "two-bit increment" if wide else "one-bit increment"
                print(f"{name:26s} {increment:18s} {status:8s} {verdict}")
                if status != expected:
                    failed += 1
    except (OSError, ValueError, RuntimeError) as error:
        print(f"counter_mutants: {error}", file=sys.stderr)
        return 2
    print("counter mutants: " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
