# An SDF file without the cells whose type matches CELLTYPES, nor the wires into their pins
# (awk -v CELLTYPES=... -f strip_sdf.awk FILE FILE)

# first pass: instances of those types
NR == FNR {
  if ($0 ~ /^  \(CELLTYPE /) {
    wanted = $0 ~ "\"(" CELLTYPES ")\""
  } else if (wanted && $0 ~ /^  \(INSTANCE /) {
    name = $2
    sub(/\)$/, "", name)
    left_out[name] = 1
    wanted = 0
  }
  next
}

/^ \(CELL$/ {
  held = $0
  next
}

held != "" {
  inside = 1
  keep = $0 !~ "\"(" CELLTYPES ")\""
  if (keep) {
    print held
  } else {
    cells++
  }
  held = ""
}

/^    \(INTERCONNECT / {
  sink = $3
  sub(/\/[^\/]*$/, "", sink)
  if (sink in left_out) {
    wires++
    next
  }
}

inside && $0 == " )" {
  inside = 0
  if (!keep) {
    next
  }
}

inside && !keep {
  next
}

{
  print
}

END {
  printf "%d cells and %d wires into them left out\n", cells, wires > "/dev/stderr"
}
