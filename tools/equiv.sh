#!/bin/bash
set -euo pipefail
netlist=$1
stages=$2
work=$3
threads=$4
shift 4
tools=$(dirname "$(readlink -f "$0")")

# The checker refuses paths through a link and inputs in its own folder, so it runs in the real
# folder with every input one level below.
rm -rf "$work"
mkdir -p "$work/in"
work=$(readlink -f "$work")

# LIBERTY
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=()
for vt in R L SL; do
    for group in AO INVBUF OA SIMPLE; do
        libs+=("$(ls $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_2*.lib.gz)")
    done
    libs+=("$lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib")
done
libs+=("$lib_dir/fakeregfile_64x64.lib" "$lib_dir/fakeram_256x128.lib")

# REFERENCE
# scan_out is left out on both sides, because the RTL ties it low and the stitched chains drive it.
lib_words=()
for lib in "${libs[@]}"; do lib_words+=(--lib "$lib"); done
${SYNTH:-gatesyn} ref --top pme "${lib_words[@]}" --remove-port scan_out --threads "$threads" \
    --findings "$work/in/ref.findings" -o "$work/in/ref.v" "$@" > "$work/ref.log" 2>&1 \
    || { cat "$work/ref.log" >&2; exit 1; }

# An x, an undriven net or a full_case in the RTL may take any value in the netlist.
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.findings"; then
    golden_x=dont_care
fi

# CANDIDATE
python3 "$tools/remove_ports.py" "$netlist" pme "$work/in/pme.v" scan_out
cp -r "$stages" "$work/in/stages"

# JOB
liberty=$(printf "'%s', " "${libs[@]}")
sed -e "s|@LIBERTY@|${liberty%, }|" -e "s|@GOLDEN_X@|$golden_x|" -e "s|@THREADS@|$threads|" \
    "$tools/equiv.yaml" > "$work/job.yaml"

cd "$work"
${EQUIV:-eqcheck} --config job.yaml > eqcheck.out 2>&1 && status=0 || status=$?
grep -E 'Verdict|Found difference' eqcheck.out || tail -5 eqcheck.out
exit $status
