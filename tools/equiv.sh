#!/bin/sh
# Equivalence of a netlist with the RTL reference of synthesis
#   tools/equiv.sh FOLDER TOP REFERENCE HINTS NETLIST "CLOCKS" "RESETS" "CONSTANTS" LIBERTY...
set -eu

# eqcheck refuses paths through a link and inputs in its own folder, so the job runs
# in the real folder and the inputs lie one folder below it.
folder=$(realpath -m "$1")
top=$2
reference=$(realpath "$3")
hints=$(realpath "$4")
netlist=$(realpath "$5")
clocks=$6
resets=$7
constants=$8
shift 8

rm -rf "$folder"
mkdir -p "$folder/in"
cp "$reference" "$folder/in/reference.v"
cp "$reference.boxes" "$folder/in/reference.v.boxes"
cp -r "$hints" "$folder/in/hints"
cp "$netlist" "$folder/in/netlist.v"

# Outputs that layout added or rewired (scan_out) are compared in neither design: the
# reference was written without them, and the netlist's copy turns them into wires.
for port in ${REMOVED_PORTS:-}; do
  PORT=$port perl -0pi -e '
    s{\b(module\s+\w+\s*\()(.*?)(\);)}{$1 . join(",\n    ", grep { $_ ne $ENV{PORT} } map { s/^\s+|\s+$//gr } split(/,/, $2)) . $3}se;
    s{\boutput(\s*\[[^\]]*\])?\s+\Q$ENV{PORT}\E\s*;}{wire$1 $ENV{PORT};}' "$folder/in/netlist.v"
done

quoted_list() {
  printf '['
  separator=''
  for word in "$@"; do
    printf "%s'%s'" "$separator" "$word"
    separator=', '
  done
  printf ']'
}

zero_map() {
  printf '{'
  separator=''
  for name in "$@"; do
    printf "%s%s: 0" "$separator" "$name"
    separator=', '
  done
  printf '}'
}

# The RTL leaves some values open (a FIFO read past its last entry gives x), and the
# netlist may fill them as it likes, hence golden_x: dont_care. Tap cells have no
# function and are left out.
cat > "$folder/job.yaml" <<EOF
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: $(quoted_list "$@")
mode: replace
golden_x: dont_care
coarse_cells: true
clock: $(quoted_list $clocks)
control_rule: off
reset: $(zero_map $resets)
reset_cycles: 4
constants: $(zero_map $constants)
ignored_cells: ['TAPCELL*']
hints: ['in/hints']
threads: ${NUM_CORES:-8}
budget_wall_s: 3600
report_json: report.json
log_file: eqcheck.log
EOF

cd "$folder"
eqcheck --config job.yaml
