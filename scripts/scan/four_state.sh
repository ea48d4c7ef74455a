#!/usr/bin/env bash
# Four-state simulation of zfe_top from an all-unknown start (Icarus on a yosys netlist of the RTL)
# Usage: scripts/scan/four_state.sh [RTL_DIR [WORK_DIR]]
set -u -o pipefail

rtl_dir=${1:-rtl}
work=${2:-build/scan/four_state}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
cells=$flow_home/platforms/asap7/verilog/stdcell
libs=$flow_home/platforms/asap7/lib/NLDM

fail() {
  echo "four-state simulation: FAIL ($1)"
  exit 1
}

# Inputs and tools
for tool in yosys iverilog vvp; do
  command -v $tool > /dev/null || fail "$tool not found"
done
rtl_files=$(ls $rtl_dir/zfe_*.sv 2> /dev/null)
[ -n "$rtl_files" ] || fail "no RTL in $rtl_dir"
models="$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v $cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v
        $cells/asap7sc7p5t_AO_RVT_TT_201020.v $cells/asap7sc7p5t_OA_RVT_TT_201020.v
        $cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
for file in $models tb/fakeram_256x128.sv tests/scan/four_state_tb.sv; do
  [ -f $file ] || fail "missing $file"
done
rm -rf $work
mkdir -p $work

# Icarus does not read every construct of the RTL, so yosys elaborates it into a flat netlist of
# generic cells first. Kit cells and the SRAM stay instances and are simulated from their models.
cat > $work/elaborate.ys << EOF
read_liberty -lib $libs/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
read_liberty -lib $libs/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz
read_liberty -lib $libs/asap7sc7p5t_AO_RVT_TT_nldm_211120.lib.gz
read_liberty -lib $libs/asap7sc7p5t_OA_RVT_TT_nldm_211120.lib.gz
read_liberty -lib $libs/asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz
read_slang -j 4 --top zfe_top --ignore-assertions --blackboxed-module fakeram_256x128 $(echo $rtl_files) tb/fakeram_256x128.sv
hierarchy -check -top zfe_top
proc
opt_clean
write_verilog -noattr $work/zfe_top_rtl.v
EOF
yosys -q -l $work/elaborate.log $work/elaborate.ys > /dev/null 2>&1 || fail "yosys elaboration, see $work/elaborate.log"

# Sizes and probe names from the netlist
netlist=$work/zfe_top_rtl.v
num_slices=$(sed -n 's/^ *input \[\([0-9]*\):0\] pix_valid;/\1/p' $netlist)
scan_msb=$(sed -n 's/^ *input \[\([0-9]*\):0\] scan_in;/\1/p' $netlist)
[ -n "$num_slices" ] && [ -n "$scan_msb" ] || fail "port widths not found in $netlist"
num_slices=$((num_slices + 1))
{
  for ((k = 0; k < num_slices; k++)); do
    for pin in scan_en clk; do
      grep -q "wire \\\\g_slice\[$k\]\.u_slice\.$pin ;" $netlist || fail "no net g_slice[$k].u_slice.$pin"
    done
    echo "assign slice_scan_en[$k] = dut.\\g_slice[$k].u_slice.scan_en ;"
    echo "assign slice_clk[$k] = dut.\\g_slice[$k].u_slice.clk ;"
  done
  for ring in ring_q0 ring_q1; do
    grep -q "reg \\\\u_phase\.$ring ;" $netlist || fail "no phase ring flop u_phase.$ring"
    echo "assign $ring = dut.\\u_phase.$ring ;"
  done
} > $work/probes.svh || exit 1

# Compile and run
iverilog -g2012 -o $work/sim.vvp -I $work -DNUM_SLICES=$num_slices -DSCAN_WIDTH=$((scan_msb + 1)) \
  -s four_state_tb tests/scan/four_state_tb.sv $netlist tb/fakeram_256x128.sv $models \
  > $work/compile.log 2>&1 || fail "iverilog, see $work/compile.log"
vvp -n $work/sim.vvp > $work/sim.log 2>&1
status=$?
grep -E "^(ERROR|test mode|FOUR-STATE)" $work/sim.log | head -40

if [ $status -eq 0 ] && grep -q "^FOUR-STATE PASS" $work/sim.log; then
  echo "four-state simulation: PASS ($num_slices slices, RTL from $rtl_dir)"
  exit 0
fi
fail "see $work/sim.log"
