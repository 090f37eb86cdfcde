#!/bin/bash
# Dispatch survivor proofs

set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
case_name=$1
settings=$root/tools/proofs/dispatch/$case_name.yaml
[ -f "$settings" ] || { echo "FAIL  dispatch proof $case_name: no job $settings"; exit 1; }
synth=/usr/local/bin/gatesyn
equiv=/usr/local/bin/eqcheck
threads=${PROOF_THREADS:-4}
wall=${PROOF_WALL:-600}

# Read the unit, the mutant and the wrapper of the case
top=$(sed -n 's/^# top: //p' "$settings")
patch_file=$root/$(sed -n 's/^# patch: //p' "$settings")
wrappers=$(sed -n 's/^# wrapper: //p' "$settings")

# Take the libraries and barred cells from the Makefile
make_vars=$(cd "$root" && make -s -p -n 2>/dev/null)
libs=$(echo "$make_vars" | sed -n 's/^SYNTH_LIBS := //p' | head -1)

# Drop the macros' libraries where the case models them, since a library cell overrides a module
if grep -q '^# libraries: cells' "$settings"; then
  libs=$(for lib in $libs; do echo "$lib"; done | grep -v fakeram)
fi
dont_use=$(echo "$make_vars" | sed -n 's/^SYNTH_DONT_USE := //p' | head -1)
lib_flags=$(for lib in $libs; do printf -- '--lib %s ' "$lib"; done)
dont_use_flags=$(for pattern in $dont_use; do printf -- "--dont-use '%s' " "$pattern"; done)
liberty_list=$(echo $libs | sed 's/ /, /g')

# Work in the real folder behind build, with the inputs one folder below
mkdir -p "$root/build/dispatch_proofs"
work=$(realpath "$root/build/dispatch_proofs")/$case_name
rm -rf "$work"
mkdir -p "$work/in" "$work/mutant"
cd "$work"
sources() {
  echo "$1/rtl/trg_pkg.sv $1/rtl/trg_cluster_pkg.sv"
  ls "$1"/rtl/*.sv | grep -v -e /trg_pkg.sv -e /trg_cluster_pkg.sv
  for wrapper in $wrappers; do echo "$root/$wrapper"; done
}

# Apply the mutant to a copy of the RTL
cp -r "$root/rtl" mutant/rtl
patch -s -p0 -d mutant < "$patch_file" || { echo "FAIL  dispatch proof $case_name: $patch_file does not apply"; exit 1; }
echo "dispatch proof $case_name: $top with $(basename "$patch_file")"
start=$(date +%s)

# Write the references of the original and the mutant
echo "dispatch proof $case_name: references"
$synth ref --top "$top" $lib_flags --findings in/findings.txt -o in/ref.v $(sources "$root") > ref.log 2>&1 ||
  { tail -20 ref.log; echo "FAIL  dispatch proof $case_name: reference"; exit 1; }
$synth ref --top "$top" $lib_flags --findings in/mutant_findings.txt -o in/mutant_ref.v $(sources mutant) > mutant_ref.log 2>&1 ||
  { tail -20 mutant_ref.log; echo "FAIL  dispatch proof $case_name: reference of the mutant"; exit 1; }

# Synthesize the mutant
echo "dispatch proof $case_name: synthesis of the mutant"
eval $synth --top "$top" $lib_flags $dont_use_flags --same-polarity --threads "$threads" \
  --stages in/stages -o in/net.v $(sources mutant) > synth.log 2>&1 ||
  { tail -20 synth.log; echo "FAIL  dispatch proof $case_name: synthesis"; exit 1; }

# Write both jobs
write_job() {
  echo "input_paths:"
  echo "  - ['in/$1.v', 'in/$1.v.boxes']"
  echo "  - ['in/net.v', 'in/$1.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  echo "liberty_files: [$liberty_list]"
  echo "coarse_cells: true"
  echo "hints: ['in/stages']"
  echo "threads: $threads"
  echo "budget_wall_s: $wall"
}
{ write_job mutant_ref
  echo "mode: replace"
  echo "clock: ['clk']"
  echo "report_json: 'netlist_report.json'"; } > netlist_job.yaml
{ write_job ref
  grep -v '^#' "$settings"
  echo "report_json: 'report.json'"
  echo "trace_vcd: 'difference.vcd'"; } > job.yaml

# Check the netlist against the mutant's RTL
echo "dispatch proof $case_name: netlist against the mutant's RTL"
$equiv --config netlist_job.yaml > netlist_equiv.log 2>&1
status=$?
grep -m1 -i "verdict" netlist_equiv.log
if [ $status -ne 0 ]; then
  tail -5 netlist_equiv.log
  echo "FAIL  dispatch proof $case_name: the netlist is not proved equal to the mutant's RTL (exit $status)"
  exit $status
fi

# Prove the mutant against the original
echo "dispatch proof $case_name: mutant against the original, at most $wall s"
proof_start=$(date +%s)
$equiv --config job.yaml > equiv.log 2>&1
status=$?
now=$(date +%s)
tail -6 equiv.log
timing="proof $(( now - proof_start )) s, all $(( now - start )) s"
case $status in
  0) echo "pass  dispatch proof $case_name: the mutant equals the original ($timing)" ;;
  1) echo "FAIL  dispatch proof $case_name: the mutant differs, see $work/difference.vcd ($timing)" ;;
  *) echo "FAIL  dispatch proof $case_name: no answer, exit $status ($timing)" ;;
esac
exit $status
