#!/bin/bash
# Revision B's PAD_WAIT sample: snapshot handshake times in the bench, and the time
# left to resolve a metastable snapshot flop at SS
# Usage, from the project's root: tests/cases/pad_wait_settling.sh FOLDER
set -o pipefail

folder=${1:?usage: tests/cases/pad_wait_settling.sh FOLDER}
mkdir -p "$folder" || exit 1
folder=$(cd "$folder" && pwd)

fail() {
  echo "PAD_WAIT SETTLING FAIL: $*"
  exit 1
}

# Revision B's bench with the timeline bound in
make --no-print-directory revb-sources REVB_BUILD="$folder/revb" > "$folder/revb_sources.log" 2>&1 \
  || fail "make revb-sources, see $folder/revb_sources.log"
tree="$folder/revb/src"
rtl_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || fail "design.json"
mkdir -p "$folder/bench"
verilator --binary --timing -Wno-fatal -O2 --x-assign unique --x-initial unique --timescale 1ns/1ps \
  --build-jobs 4 --Mdir "$folder/bench/obj" --top-module motion_estimator_tb -o bench \
  "$tree/tb/kit_cells.sv" "$tree"/rtl/models/*.sv $(printf "$tree/%s " $rtl_files) \
  "$tree/model/me_model_pkg.sv" "$tree/tb/me_bench_pkg.sv" "$tree/tb/motion_estimator_tb.sv" \
  tests/cases/pad_wait_timeline.sv > "$folder/bench/build.log" 2>&1 \
  || fail "the bench does not build, see $folder/bench/build.log"

for run in pad_wait registers apb_clear; do
  log="$folder/bench/$run.log"
  "$folder/bench/obj/bench" +test=$run +period_ns=1.0 > "$log" 2>&1
  [ "$(grep -v '^- \|^TIMELINE' "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' "$log" \
    || fail "test=$run does not end in BENCH PASS, see $log"
  [ "$(grep -c '^TIMELINE' "$log")" -eq 8 ] || fail "test=$run printed no timeline"
  echo "== test=$run"
  grep '^TIMELINE' "$log"
done

# The read path and the snapshot flop's own hold path, as the respin wires them
cat > "$folder/pad_wait_paths.v" <<'EOF'
module pad_wait_paths (pclk, scan_en, capture, sticky_qn, read_select, apb_rst_n, link_rst_n, read_next, prdata_qn,
    async_in, sync_qn);
  input pclk, scan_en, capture, sticky_qn, read_select, apb_rst_n, link_rst_n, read_next, async_in;
  output prdata_qn, sync_qn;
  wire snapshot_qn, capture_n, selected, snapshot_next, enable_n, status, bit_next, first_qn;
  INVx1_ASAP7_75t_R u_capture_n (.A(capture), .Y(capture_n));
  AOI22x1_ASAP7_75t_R u_select (.A1(capture), .A2(sticky_qn), .B1(capture_n), .B2(snapshot_qn), .Y(selected));
  AND2x2_ASAP7_75t_R u_snapshot_next (.A(selected), .B(link_rst_n), .Y(snapshot_next));
  SDFHx1_ASAP7_75t_L u_snapshot (.CLK(pclk), .D(snapshot_next), .SE(scan_en), .SI(1'b0), .QN(snapshot_qn));
  NAND2x1_ASAP7_75t_R u_enable_n (.A(read_select), .B(apb_rst_n), .Y(enable_n));
  NOR2x1_ASAP7_75t_R u_status (.A(snapshot_qn), .B(enable_n), .Y(status));
  OR2x2_ASAP7_75t_R u_bit_next (.A(read_next), .B(status), .Y(bit_next));
  SDFHx1_ASAP7_75t_L u_prdata (.CLK(pclk), .D(bit_next), .SE(scan_en), .SI(1'b0), .QN(prdata_qn));
  SDFHx1_ASAP7_75t_L u_first (.CLK(pclk), .D(async_in), .SE(scan_en), .SI(1'b0), .QN(first_qn));
  SDFHx1_ASAP7_75t_L u_second (.CLK(pclk), .D(first_qn), .SE(scan_en), .SI(1'b0), .QN(sync_qn));
endmodule
EOF

cat > "$folder/pad_wait_paths.tcl" <<'EOF'
set libraries $env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach library {SEQ_LVT_SS_nldm_220123.lib SIMPLE_RVT_SS_nldm_211120.lib.gz INVBUF_RVT_SS_nldm_220122.lib.gz
    AO_RVT_SS_nldm_211120.lib.gz} {
  read_liberty $libraries/asap7sc7p5t_$library
}
read_verilog $env(PATHS_NETLIST)
link_design pad_wait_paths

# pclk as constraints/block.sdc sets it, with ideal clocks
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_transition 50 [get_clocks pclk]
set_clock_uncertainty -setup 30 [get_clocks pclk]
set_case_analysis 0 [get_ports scan_en]
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

proc slack {from to} {
  set ends [find_timing_paths -from [get_pins $from] -to [get_pins $to] -path_delay max]
  if {[llength $ends] != 1} {
    puts "no path from $from to $to"
    exit 1
  }
  return [format %.1f [get_property [lindex $ends 0] slack]]
}

# Every net of the two paths carries the same wire load
foreach load {5 20} {
  set_load $load [get_nets {snapshot_qn status bit_next selected snapshot_next}]
  puts "SLACK load ${load} fF: snapshot to apb_prdata\[9\] [slack u_snapshot/CLK u_prdata/D] ps,\
    snapshot to itself [slack u_snapshot/CLK u_snapshot/D] ps"
}
puts "SLACK me_sync_bit in pclk, no wire: [slack u_first/CLK u_second/D] ps"
report_checks -from [get_pins u_snapshot/CLK] -to [get_pins u_prdata/D] -digits 1 -fields {slew cap}
set_load 5 [get_nets {snapshot_qn status bit_next selected snapshot_next}]
report_checks -from [get_pins u_snapshot/CLK] -to [get_pins u_prdata/D] -digits 1 -fields {slew cap}
report_checks -path_delay min -to [get_pins u_snapshot/D] -digits 1
exit
EOF

PATHS_NETLIST="$folder/pad_wait_paths.v" sta -no_init -exit "$folder/pad_wait_paths.tcl" > "$folder/sta.log" 2>&1 \
  || fail "sta, see $folder/sta.log"
[ "$(grep -c '^SLACK' "$folder/sta.log")" -eq 3 ] || fail "sta printed no slack, see $folder/sta.log"
echo "== OpenSTA, SS Liberty (0.63 V, 100 C), pclk 10 ns, 30 ps uncertainty, 5% derates, ideal clocks"
grep '^SLACK' "$folder/sta.log"
