#!/bin/bash
# THE BENCH AT ANOTHER STAT_MACS
#
#   scripts/bench_macs.sh COPY MACS OUT TEST...
#
# Sign-off runs the bench at the STAT_MACS of the RTL it is given (6). The
# specification allows 6, 7, 9 or 11, and the throughput limit scales with
# the count, so the bench's throughput cases are run here on a copy of the
# RTL of COPY (a folder with design.json, rtl, tb and tests, as make
# eco12-copy writes) with STAT_MACS set to MACS in ccp_pkg.sv. The bench is
# compiled with Verilator as sign-off compiles it, with models of its own
# for the bank and the clock gate cell, and each TEST is run as
# +test=TEST. Each run's log is OUT/TEST.log; the script fails unless every
# run ends with BENCH PASS and the bench read MACS from the ID register.
set -euo pipefail
copy=$1
macs=$2
out=$3
shift 3
[ $# -gt 0 ] || { echo "FAIL bench_macs: no test given"; exit 1; }
[ -f "$copy/design.json" ] || { echo "FAIL bench_macs: no design.json in $copy"; exit 1; }
rm -rf "$out"
mkdir -p "$out/rtl"
cp "$copy"/rtl/*.sv "$out/rtl/"
grep -q 'parameter int STAT_MACS = [0-9]*;' "$out/rtl/ccp_pkg.sv" \
  || { echo "FAIL bench_macs: no STAT_MACS parameter in ccp_pkg.sv"; exit 1; }
sed -i "s/parameter int STAT_MACS = [0-9]*;/parameter int STAT_MACS = $macs;/" "$out/rtl/ccp_pkg.sv"
# The bank: a read of the old word on every enabled edge, a write when
# we_in is high, no data while disabled. The clock gate cell that
# rtl/ccp_clkgate.sv instantiates: a latch open while the clock is low, as
# the library describes the cell.
cat > "$out/models.sv" <<'MODEL'
module fakeram7_256x32 (output logic [31:0] rd_out, input logic [7:0] addr_in, input logic we_in,
                        input logic [31:0] wd_in, input logic clk, input logic ce_in);
  logic [31:0] memory [0:255];
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) memory[addr_in] <= wd_in;
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end
endmodule
module ICGx1_ASAP7_75t_R (output wire GCLK, input wire CLK, input wire ENA, input wire SE);
  logic enable;
  always_latch if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
MODEL
files=$(python3 -c "import json, os, sys; print(' '.join(os.path.join(sys.argv[2], 'rtl', os.path.basename(f)) for f in json.load(open(sys.argv[1]))['files']))" "$copy/design.json" "$out")
bench=$(python3 -c "import json, os, sys; print(' '.join(os.path.join(sys.argv[2], 'tb', os.path.basename(f)) for f in json.load(open(sys.argv[1]))['bench']['files']))" "$copy/design.json" "$copy")
verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD \
  -Wno-ZERODLY --Mdir "$out/obj" --cc --main --exe --prefix Vbench --top-module ccp_tb -o bench \
  --x-initial unique --x-assign unique -j 4 --build -I"$copy/tb" -I"$out/rtl" \
  "$out/models.sv" $files $bench > "$out/build.log" 2>&1 \
  || { tail -n 20 "$out/build.log"; echo "FAIL bench_macs: the bench did not build at STAT_MACS $macs"; exit 1; }
status=0
for test in "$@"; do
  "$out/obj/bench" +verilator+seed+1 +test=$test +cases=$copy/tests/cases +period_ns=0.943 > "$out/$test.log" 2>&1 || true
  grep -E '^(block [0-9]+ unit|BENCH|FIGURE)' "$out/$test.log" | sed "s/^/STAT_MACS $macs $test: /"
  if ! grep -q "at $macs MACs" "$out/$test.log"; then
    echo "FAIL bench_macs: $test at STAT_MACS $macs printed no figure at $macs MACs, see $out/$test.log"
    status=1
  elif ! grep -q '^BENCH PASS' "$out/$test.log"; then
    echo "FAIL bench_macs: $test at STAT_MACS $macs, see $out/$test.log"
    status=1
  fi
done
exit $status
