#!/bin/bash
# Equivalence of a netlist against the RTL, set up from EQUIV_* variables:
#   EQUIV_TOP, EQUIV_SOURCES, EQUIV_NETLIST, EQUIV_OUT (a real folder),
#   EQUIV_CLOCKS, and optionally EQUIV_PARAMETERS, EQUIV_BLACKBOXES,
#   EQUIV_MACROS (Liberty names), EQUIV_REMOVE_PORTS, EQUIV_CONSTANTS
#   (name=value), EQUIV_STAGES (hints of the synthesis) and EQUIV_WALL.
set -euo pipefail

root=$(pwd)
out=$(realpath -m "$EQUIV_OUT")
lib_dir=$PLATFORM_DIR/lib/NLDM
rm -rf "$out"
mkdir -p "$out/in"

# eqcheck refuses linked paths and inputs in its own folder
libs=()
for vt in RVT LVT SLVT; do
    for group in AO INVBUF OA SIMPLE; do
        libs+=("$(ls $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz)")
    done
    libs+=("$(ls $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib)")
done
for macro in ${EQUIV_MACROS:-}; do
    libs+=("$lib_dir/$macro.lib")
done
cell_libs=()
for lib in "${libs[@]}"; do
    name=$(basename "$lib" .gz)
    case "$lib" in
        *.gz) zcat "$lib" > "$out/in/$name" ;;
        *) cp "$lib" "$out/in/$name" ;;
    esac
    cell_libs+=("in/$name")
done

ref_options=(--top "$EQUIV_TOP")
for parameter in ${EQUIV_PARAMETERS:-}; do ref_options+=(-G "$parameter"); done
for box in ${EQUIV_BLACKBOXES:-}; do ref_options+=(--blackbox "$box"); done
for port in ${EQUIV_REMOVE_PORTS:-}; do ref_options+=(--remove-port "$port"); done
for lib in "${libs[@]}"; do ref_options+=(--lib "$lib"); done

sources=()
for source in $EQUIV_SOURCES; do sources+=("$root/$source"); done
gatesyn ref "${ref_options[@]}" -o "$out/in/ref.v" --findings "$out/findings.txt" "${sources[@]}"

# The netlist loses the removed outputs too, by a copy in which they are plain wires.
netlist="$out/in/netlist.v"
cp "$root/$EQUIV_NETLIST" "$netlist"
for port in ${EQUIV_REMOVE_PORTS:-}; do
    $PYTHON "$root/tools/remove_port.py" "$netlist" "$EQUIV_TOP" "$port"
done

hints=""
if [ -n "${EQUIV_STAGES:-}" ]; then
    cp -r "$root/$EQUIV_STAGES" "$out/in/stages"
    hints="hints: ['in/stages']"
fi

constants=""
if [ -n "${EQUIV_CONSTANTS:-}" ]; then
    constants="constants: {$(echo $EQUIV_CONSTANTS | sed 's/=/: /g; s/ \([^ :]*:\)/, \1/g')}"
fi

libs_yaml=$(printf "'%s', " "${cell_libs[@]}")
clocks_yaml=$(printf "'%s', " $EQUIV_CLOCKS)

cat > "$out/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/netlist.v', 'in/ref.v.boxes']
verilog_design1_top: '$EQUIV_TOP'
verilog_design2_top: '$EQUIV_TOP'
liberty_files: [${libs_yaml%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: [${clocks_yaml%, }]
$constants
$hints
budget_wall_s: ${EQUIV_WALL:-900}
threads: ${EQUIV_THREADS:-4}
report_json: report.json
log_file: eqcheck.log
JOB
if [ "$(echo $EQUIV_CLOCKS | wc -w)" -gt 1 ]; then
    echo "control_rule: off" >> "$out/job.yaml"
fi

cd "$out"
eqcheck --config job.yaml
