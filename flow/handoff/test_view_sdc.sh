#!/bin/sh
# Test-mode view SDC of the top: test_view_sdc.sh SHIFT_SDC CAPTURE_SDC OUT

shift_sdc=$1
capture_sdc=$2
out=$3

# A view leaves out the case analysis and the clock ports' driving cell.
view() {
  grep -v -e '^set_case_analysis' -e '^set_driving_cell .*_clk' "$1"
}

for sdc in "$shift_sdc" "$capture_sdc"; do
  if ! grep -q '^set_case_analysis' "$sdc" || ! grep -q '^set_driving_cell .*_clk' "$sdc"; then
    echo "FAIL $sdc has no case analysis or no driving cell on a clock port to leave out"
    exit 1
  fi
done

# Shift and capture hold scan_en at 1 and 0, and that is all a view may differ
# in, so that one model serves both modes.
view "$shift_sdc" | grep -v -e '^#' -e '^[[:space:]]*$' > "$out.shift"
view "$capture_sdc" | grep -v -e '^#' -e '^[[:space:]]*$' > "$out.capture"
if ! diff "$out.shift" "$out.capture" > "$out.diff"; then
  echo "FAIL the views of $(basename "$shift_sdc") and $(basename "$capture_sdc") differ, so each mode needs a model of its own:"
  sed 's/^/FAIL   /' "$out.diff" | head -20
  exit 1
fi
rm -f "$out.shift" "$out.capture" "$out.diff"

view "$shift_sdc" > "$out"
echo "PASS $(basename "$shift_sdc") and $(basename "$capture_sdc") give the same view, $(basename "$out")"
