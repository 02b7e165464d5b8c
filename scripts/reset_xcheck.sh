#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
patch_dir=${1:-}
work=${XCHECK_DIR:-$root/build/dft/reset_xcheck}
icg_model=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

fail() {
  echo "FAIL: $*" >&2
  exit 1
}

for tool in yosys iverilog vvp; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
for file in "$root/rtl/slc_pkg.sv" "$root/rtl/slc_tag_engine.sv" "$root/scripts/reset_xcheck_tb.sv" "$icg_model" \
            "$root/tb/macros/fakeram_256x128.sv" "$root/tb/macros/fakeram_32x46.sv" "$root/tb/macros/fakeram7_64x256.sv"; do
  [[ -s $file ]] || fail "missing $file"
done
if [[ -n $patch_dir ]]; then
  [[ -d $patch_dir ]] || fail "missing $patch_dir"
fi
rm -rf "$work"
mkdir -p "$work"

# SOURCES
# A file in the patch folder replaces the RTL file of the same name for this run.
rtl=("$root/rtl/slc_pkg.sv")
for file in "$root"/rtl/*.sv; do
  name=$(basename "$file")
  [[ $name == slc_pkg.sv ]] && continue
  if [[ -n $patch_dir && -f $patch_dir/$name ]]; then
    echo "patched: $name"
    rtl+=("$patch_dir/$name")
  else
    rtl+=("$file")
  fi
done

# FRONT END
# Icarus cannot elaborate the RTL's variable selects into arrays of vectors, so
# Yosys elaborates it and writes plain Verilog. proc keeps every register and
# turns each if into a mux, whose X select gives X, so the check is no more
# lenient than the RTL. The macros and the clock gate stay black boxes here and
# take their own models in the simulation.
# The SRAM models share a package of fault variables with the bench, which read_slang
# does not elaborate, so the elaboration reads stubs with their ports.
cat > "$work/black_boxes.sv" <<'EOF'
(* blackbox *)
module ICGx1_ASAP7_75t_R (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
endmodule
(* blackbox *)
module fakeram_256x128 (input logic clk, input logic ce_in, input logic we_in, input logic [7:0] addr_in,
                        input logic [127:0] wd_in, output logic [127:0] rd_out);
endmodule
(* blackbox *)
module fakeram_32x46 (input logic clk, input logic ce_in, input logic we_in, input logic [4:0] addr_in,
                      input logic [45:0] wd_in, output logic [45:0] rd_out);
endmodule
(* blackbox *)
module fakeram7_64x256 (input logic clk, input logic ce_in, input logic we_in, input logic [5:0] addr_in,
                        input logic [255:0] wd_in, output logic [255:0] rd_out);
endmodule
EOF
cat > "$work/elaborate.ys" <<EOF
read_slang --top slc_tag_engine ${rtl[*]} $work/black_boxes.sv
hierarchy -check -top slc_tag_engine
proc
memory -nomap
bwmuxmap
demuxmap
write_verilog -noattr $work/slc_tag_engine_rtl.v
EOF
yosys -q -l "$work/elaborate.log" -s "$work/elaborate.ys" > /dev/null 2>&1 \
  || { grep -i error "$work/elaborate.log" | head -20; fail "elaboration, see $work/elaborate.log"; }

# SIMULATION
iverilog -g2012 -o "$work/reset_xcheck.vvp" -s reset_xcheck_tb \
  "$root/rtl/slc_pkg.sv" "$root/scripts/reset_xcheck_tb.sv" "$work/slc_tag_engine_rtl.v" \
  "$root"/tb/macros/fakeram*.sv "$icg_model" > "$work/compile.log" 2>&1 \
  || { grep -v "sorry: ifnone" "$work/compile.log" | tail -20; fail "compile, see $work/compile.log"; }
timeout 1800 vvp -n "$work/reset_xcheck.vvp" > "$work/sim.log" 2>&1 || true
grep -E "^(X/Z|controls|request|PASS|FAIL)" "$work/sim.log" || true
grep -q "^PASS:" "$work/sim.log" && ! grep -q "^FAIL" "$work/sim.log" || fail "reset X check, see $work/sim.log"
