#!/bin/bash
# Survivor proofs with eqcheck

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
case_name=$1
settings=$root/tools/proofs/$case_name.yaml
[ -f "$settings" ] || { echo "FAIL  proof $case_name: no $settings"; exit 1; }

# Read the case: top module, patch and the check
top=$(sed -n 's/^# top: //p' "$settings")
patch_file=$root/$(sed -n 's/^# patch: //p' "$settings")
netlist_golden_x=$(sed -n 's/^# netlist_golden_x: //p' "$settings")
extra_files=$(sed -n 's/^# extra: //p' "$settings" | sed "s#^#$root/#")
box_flags=$(sed -n 's/^# blackbox: //p' "$settings" | sed 's/^/--blackbox /' | tr '\n' ' ')
threads=${PROOF_THREADS:-4}
wall=${PROOF_WALL:-600}

# Take the tools, libraries and barred cells of synthesis from the Makefile
make_vars=$(cd "$root" && make -s -p -n 2>/dev/null)
synth_tool=$(echo "$make_vars" | sed -n 's/^SYNTH_TOOL := //p' | head -1)
equiv_tool=$(echo "$make_vars" | sed -n 's/^EQUIV_TOOL := //p' | head -1)
libs=$(echo "$make_vars" | sed -n 's/^SYNTH_LIBS := //p' | head -1)
dont_use=$(echo "$make_vars" | sed -n 's/^SYNTH_DONT_USE := //p' | head -1)
lib_flags=""
for lib in $libs; do lib_flags="$lib_flags --lib $lib"; done
dont_use_flags=""
for pattern in $dont_use; do dont_use_flags="$dont_use_flags --dont-use $pattern"; done

# Work in the real folder behind build, inputs one folder below
mkdir -p "$root/build/proofs"
work=$(realpath "$root/build/proofs")/$case_name
rm -rf "$work"
mkdir -p "$work/in" "$work/mutant"
cd "$work"
rtl_files() { echo "$1/rtl/trg_pkg.sv $1/rtl/trg_cluster_pkg.sv $(ls $1/rtl/*.sv | grep -v -e /trg_pkg.sv -e /trg_cluster_pkg.sv) $extra_files"; }

# Apply the mutant to a copy of the RTL
cp -r "$root/rtl" mutant/rtl
patch -s -p0 -d mutant < "$patch_file" || { echo "FAIL  proof $case_name: patch does not apply"; exit 1; }
echo "proof $case_name: mutant of $top from $(basename "$patch_file")"

# Write the reference of the original RTL
start=$(date +%s)
echo "proof $case_name: reference of the original $top"
"$synth_tool" ref --top "$top" $lib_flags $box_flags --findings in/findings.txt -o in/ref.v \
  $(rtl_files "$root") > ref.log 2>&1 || { tail -20 ref.log; echo "FAIL  proof $case_name: reference"; exit 1; }

# Synthesize the mutant
echo "proof $case_name: synthesis of the mutant"
"$synth_tool" --top "$top" $lib_flags $dont_use_flags $box_flags --same-polarity --threads "$threads" \
  --stages in/stages -o in/net.v $(rtl_files mutant) > synth.log 2>&1 || \
  { tail -20 synth.log; echo "FAIL  proof $case_name: synthesis"; exit 1; }

# Write the mutant's reference for the check of its netlist
"$synth_tool" ref --top "$top" $lib_flags $box_flags --findings mutant/findings.txt -o in/mutant_ref.v \
  $(rtl_files mutant) > mutant_ref.log 2>&1 || { tail -20 mutant_ref.log; echo "FAIL  proof $case_name: reference of the mutant"; exit 1; }

# Write the jobs: the netlist against the mutant's RTL, then the mutant against the original
{ echo "input_paths:"
  echo "  - ['in/mutant_ref.v', 'in/mutant_ref.v.boxes']"
  echo "  - ['in/net.v', 'in/mutant_ref.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  echo "liberty_files: [$(echo $libs | sed 's/ /, /g')]"
  echo "coarse_cells: true"
  echo "mode: replace"
  echo "golden_x: ${netlist_golden_x:-free}"
  grep -E '^(clock|constants|control_rule):' "$settings"
  echo "hints: ['in/stages']"
  echo "report_json: 'netlist_report.json'"
  echo "threads: $threads"
  echo "budget_wall_s: $wall"; } > netlist_job.yaml

{ echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  echo "liberty_files: [$(echo $libs | sed 's/ /, /g')]"
  echo "coarse_cells: true"
  grep -v '^#' "$settings"
  echo "hints: ['in/stages']"
  echo "report_json: 'report.json'"
  echo "trace_vcd: 'difference.vcd'"
  echo "threads: $threads"
  echo "budget_wall_s: $wall"; } > job.yaml

# Check the mutant's netlist against its RTL
echo "proof $case_name: checking the mutant's netlist against its RTL"
"$equiv_tool" --config netlist_job.yaml > netlist_equiv.log 2>&1
netlist_status=$?
grep -m1 "Verdict" netlist_equiv.log
if [ $netlist_status -ne 0 ]; then
  echo "FAIL  proof $case_name: the mutant's netlist is not proved equal to its RTL (exit $netlist_status)"
  exit $netlist_status
fi

# Prove the mutant against the original
echo "proof $case_name: checking, at most $wall s"
"$equiv_tool" --config job.yaml > equiv.log 2>&1
status=$?
elapsed=$(( $(date +%s) - start ))
tail -8 equiv.log
case $status in
  0) echo "pass  proof $case_name: the mutant equals the original ($elapsed s)" ;;
  1) echo "FAIL  proof $case_name: the mutant differs, see $work/difference.vcd ($elapsed s)" ;;
  *) echo "FAIL  proof $case_name: no proof, exit $status ($elapsed s)" ;;
esac
exit $status
