#!/usr/bin/env bash
# Proves a netlist equal to the RTL with eqcheck: equivalence.sh TOP "RTL_FILES" NETLIST STAGES WORK_DIR
# Only exit 0 is a proof. A difference ends as 1, or as 2 where the wall
# budget runs out before a trace of it is found.
set -euo pipefail
top=$1
rtl_files=$2
netlist=$3
stages=$4
work=$(realpath -m "$5")
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
start=$(date +%s)

# eqcheck refuses paths through links and inputs in its working folder
rm -rf "$work"
mkdir -p "$work/in"
cp -rL "$stages" "$work/in/stages"

# Libraries as synthesis read them
libs=()
for vt in RVT LVT; do
  for group in AO INVBUF OA SIMPLE; do
    libs+=("$(ls $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz | sort | head -1)")
  done
done
libs+=("$lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib")
for sram in fakeram7_64x256 fakeram7_64x28 fakeregfile_128x64; do
  libs+=("$lib_dir/$sram.lib")
done
lib_args=()
for lib in "${libs[@]}"; do
  lib_args+=(--lib "$lib")
done

# Reference and netlist without the scan outputs, which the RTL ties low and
# the chains drive
package=$(echo $rtl_files | tr ' ' '\n' | grep honeybee_pkg.sv)
others=$(echo $rtl_files | tr ' ' '\n' | grep -v honeybee_pkg.sv)
gatesyn ref --top "$top" "${lib_args[@]}" --remove-port scan_out --ignore-assertions \
  -o "$work/in/ref.v" --findings "$work/in/findings.txt" $package $others > "$work/ref.log" 2>&1
perl -0pe 's/(module\s+\w+\s*\([^;]*?)\bscan_out\s*,\s*/$1/s; s/\boutput(\s+\[7:0\])?\s+scan_out;/wire$1 scan_out;/' \
  "$netlist" > "$work/in/net.v"

# An x of the RTL (a read past an array's end, say) may take any value in the
# netlist; without such findings the netlist must agree whatever it holds.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/in/findings.txt"; then
  golden_x=dont_care
fi

# Keys that the synthesis hints ask for, such as the reading of inferred
# clock gates as enables
hint_keys=$(perl -ne 'next unless s/^# the job needs //; print "$1: $2\n" while /\b(\w+): (\w+)/g' \
  "$work/in/stages/hints.lec" | sort -u)

# Both designs are compared after 40 clocks of both resets, which cover the
# vault's reset sequence (about 20 clk_core cycles) with room to spare.
lib_list=$(printf "'%s', " "${libs[@]}")
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${lib_list%, }]
mode: reset
reset: {rst_core_n: 0, rst_ring_n: 0}
reset_cycles: 40
golden_x: $golden_x
coarse_cells: true
clock: ['clk_core', 'clk_ring']
control_rule: off
constants: {scan_en: 0, test_mode: 0}
hints: ['in/stages']
${hint_keys}
budget_wall_s: ${EQUIV_WALL_S:-480}
threads: ${THREADS:-4}
report_json: report.json
log_file: eqcheck.log
JOB

cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -E 'Verdict|Found difference|diagnosis' run.log || tail -n 20 run.log
echo "equivalence of $top: exit $status after $(( $(date +%s) - start )) s, log in $work"
exit $status
