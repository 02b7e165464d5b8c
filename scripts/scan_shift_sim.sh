#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
level=${1:?usage: scan_shift_sim.sh LEVEL [DATABASE_OR_NETLIST] [CHAIN_FILE]}
design=${2:-$root/build/$level/4_place.odb}
chain_file=${3:-$root/build/$level/scan_chains.txt}
work=${SCAN_SIM_DIR:-$root/build/dft/$level/shift}
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
macros=$root/tb/macros

fail() {
  echo "FAIL: $*" >&2
  exit 1
}

case $level in
  tag_bank|slc_tag_engine) ;;
  *) fail "no level $level" ;;
esac
for tool in iverilog vvp openroad awk; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
for file in "$design" "$chain_file" $cells/asap7sc7p5t_SEQ_RVT_TT_220101.v $cells/empty.v; do
  [[ -s $file ]] || fail "missing $file"
done
rm -rf "$work"
mkdir -p "$work"

# NETLISTS
netlist() {
  local source=$1 target=$2
  if [[ $source == *.odb ]]; then
    echo "read_db $source" > "$work/write_netlist.tcl"
    echo "write_verilog $target" >> "$work/write_netlist.tcl"
    openroad -no_splash -exit -threads 4 -log "$work/write_netlist.log" "$work/write_netlist.tcl" > /dev/null 2>&1 \
      || fail "write_verilog of $source, see $work/write_netlist.log"
  else
    cp "$source" "$target"
  fi
}
netlist "$design" "$work/$level.v"
netlists=("$work/$level.v")

# CHAIN PLAN
# One line a chain: scan_in bit, scan_out bit, length and parity. Each chain's
# length must match the flops listed under it.
plan() {
  local file=$1 offset=$2
  awk -v offset="$offset" '
    /^#/ { next }
    $1 == "chain" {
      if (NF != 7 || $6 !~ /^[0-9]+$/ || $7 !~ /^[01]$/) { print "bad chain line: " $0 > "/dev/stderr"; exit 1 }
      if (name != "" && count != length_of) { print name ": " count " flops listed, " length_of " given" > "/dev/stderr"; exit 1 }
      name = $4; length_of = $6; count = 0; chains++
      in_port = $4; out_port = $5
      gsub(/[^0-9]/, "", in_port); gsub(/[^0-9]/, "", out_port)
      print in_port + offset, out_port + offset, $6, $7
      next
    }
    NF == 1 && name != "" { count++; next }
    NF == 0 { next }
    { print "unparsed line: " $0 > "/dev/stderr"; exit 1 }
    END {
      if (chains == 0) { print "no chains" > "/dev/stderr"; exit 1 }
      if (count != length_of) { print name ": " count " flops listed, " length_of " given" > "/dev/stderr"; exit 1 }
    }' "$file"
}
plan "$chain_file" 0 > "$work/plan.txt" || fail "chain file $chain_file"

# The top also simulates the bank's netlist, whose chains reach the top's ports
# b * BANK_CHAINS and up, as the RTL connects them.
if [[ $level == slc_tag_engine ]]; then
  bank_design=${BANK_DESIGN:-$root/build/tag_bank/4_place.odb}
  bank_chain_file=${BANK_CHAIN_FILE:-$root/build/tag_bank/scan_chains.txt}
  for file in "$bank_design" "$bank_chain_file"; do
    [[ -s $file ]] || fail "missing $file"
  done
  netlist "$bank_design" "$work/tag_bank.v"
  netlists+=("$work/tag_bank.v")
  bank_chains=$(grep -c '^chain ' "$bank_chain_file")
  for bank in 0 1 2 3; do
    plan "$bank_chain_file" $((bank * bank_chains)) >> "$work/plan.txt" || fail "chain file $bank_chain_file"
  done
fi

# CELL NAMES
# The kit's models exist for RVT only, and Vt changes nothing in a zero-delay
# simulation. Scan flops go to a model with a small clock-to-output delay.
for file in "${netlists[@]}"; do
  sed -E -e 's/\bSDFHx[1-4]_ASAP7_75t_(L|R|SL)\b/scan_flop_model/g' \
         -e 's/\b([A-Za-z0-9]+)_ASAP7_75t_(L|SL)\b/\1_ASAP7_75t_R/g' "$file" > "${file%.v}_sim.v"
done

# DUT INSTANCE
# Clocks take the shift clock, scan_en and test_mode are held at 1 and every
# other input at 0.
awk -v top="$level" '
  $1 == "module" && $2 == top { inside = 1; next }
  inside && $1 == "endmodule" { inside = 0 }
  inside && ($1 == "input" || $1 == "output") {
    name = $NF; sub(/;$/, "", name)
    width = (NF == 3) ? $2 : ""
    if ($1 == "output") {
      if (name == "scan_out") { out_width = width }
      outputs[++output_count] = name
    } else {
      inputs[++input_count] = name
      if (name == "scan_in") { in_width = width }
    }
  }
  END {
    if (in_width == "" || out_width == "") { print "no scan_in or scan_out bus on " top > "/dev/stderr"; exit 1 }
    split(in_width, range, ":")
    high = range[1]; gsub(/[^0-9]/, "", high)
    printf "  localparam int SCAN_PORTS = %d;\n", high + 1
    printf "  logic [SCAN_PORTS-1:0] scan_in;\n  wire [SCAN_PORTS-1:0] scan_out;\n\n"
    printf "  %s dut (\n", top
    separator = ""
    for (i = 1; i <= input_count; i++) {
      name = inputs[i]
      if (name == "clk" || name == "hclk") value = "shift_clock"
      else if (name == "scan_en") value = "scan_enable"
      else if (name == "test_mode") value = "test_enable"
      else if (name == "scan_in") value = "scan_in"
      else value = "'\''0"
      printf "%s    .%s(%s)", separator, name, value
      separator = ",\n"
    }
    for (i = 1; i <= output_count; i++) {
      name = outputs[i]
      printf "%s    .%s(%s)", separator, name, (name == "scan_out") ? "scan_out" : ""
    }
    printf "\n  );\n"
  }' "$work/$level.v" > "$work/scan_shift_dut.svh" || fail "no $level module in the netlist"

# SIMULATION
sim_netlists=()
for file in "${netlists[@]}"; do
  sim_netlists+=("${file%.v}_sim.v")
done
iverilog -g2012 -o "$work/scan_shift.vvp" -s scan_shift_tb -I "$work" \
  "$root/scripts/scan_shift_tb.sv" "$root/scripts/scan_flop_model.sv" "${sim_netlists[@]}" \
  "$macros"/fakeram*.sv $cells/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v \
  $cells/asap7sc7p5t_SEQ_RVT_TT_220101.v $cells/empty.v > "$work/compile.log" 2>&1 \
  || { grep -v "sorry: ifnone" "$work/compile.log" | tail -20; fail "compile, see $work/compile.log"; }
start=$(date +%s)
timeout 1800 vvp -n "$work/scan_shift.vvp" +plan="$work/plan.txt" > "$work/sim.log" 2>&1 || true
echo "shift simulation: $(( $(date +%s) - start )) s" >> "$work/sim.log"
grep -E "^(chain|MISMATCH|PASS|FAIL|shift)" "$work/sim.log"
grep -q "^PASS:" "$work/sim.log" && ! grep -q "^FAIL" "$work/sim.log" || fail "scan shift of $level, see $work/sim.log"
