#!/usr/bin/env bash
# Equivalence of a netlist with the RTL: eqcheck.sh TOP RTL NETLIST OUT LIBS STAGES CLOCKS [HELD_INPUTS] [REMOVED_PORTS]
# HELD_INPUTS are words NAME=VALUE, and so are the RTL's DEFINES (environment).
# A netlist with scan comes without the removed ports already.
# eqcheck refuses paths through links and inputs in its working folder, so it
# runs in the real folder of OUT with its inputs in OUT/in.
set -euo pipefail

top=$1 rtl=$2 netlist=$3 out=$4 libs=$5 stages=$6 clocks=$7 held=${8:-} removed=${9:-}
root=$(pwd)
threads=${THREADS:-8}

rm -rf "$out"
mkdir -p "$out/in"
work=$(realpath "$out")

lib_args=()
for lib in $libs; do lib_args+=(--lib "$lib"); done
define_args=()
for define in ${DEFINES:-}; do define_args+=(-D "$define"); done
remove_args=()
for port in $removed; do remove_args+=(--remove-port "$port"); done
${GATESYN:-gatesyn} ref --top "$top" "${lib_args[@]}" "${remove_args[@]}" "${define_args[@]}" --threads "$threads" \
    --findings "$work/in/ref.findings" -o "$work/in/ref.v" $rtl > "$work/ref.log" 2>&1

cp "$netlist" "$work/in/net.v"
if [ -d "$stages" ]; then cp -r "$stages" "$work/in/stages"; else mkdir -p "$work/in/stages"; fi

constants=""
for pair in $held; do constants="$constants${constants:+, }${pair%%=*}: ${pair#*=}"; done
quoted() { local list=""; for word in $1; do list="$list${list:+, }'$word'"; done; echo "$list"; }
sed -e "s|@TOP@|$top|g" -e "s|@LIBS@|$(quoted "$libs")|" -e "s|@CLOCKS@|$(quoted "$clocks")|" \
    -e "s|@CONSTANTS@|$constants|" -e "s|@THREADS@|$threads|" "$root/tools/eqcheck.yaml" > "$work/job.yaml"

cd "$work"
${EQCHECK:-eqcheck} --config job.yaml > run.log 2>&1 && status=0 || status=$?
tail -5 run.log
exit $status
