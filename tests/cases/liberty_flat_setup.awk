# ---------------------------------------------------------------
# liberty_flat_setup.awk : one setup table flattened to nominal
# ---------------------------------------------------------------

# Sets every entry of the rising setup table of smp_in[17] against clk
# to the table's value at clock slew `clock` and data slew `data` (ps,
# given with -v), as a scalar model would hold it. Every other line is
# left as it is.

function axis(line, points,    text) {
  match(line, /"[^"]+"/)
  text = substr(line, RSTART + 1, RLENGTH - 2)
  gsub(/ /, "", text)
  return split(text, points, ",")
}

# Position of x on an axis: lower index and weight of the upper point
function locate(points, count, x, place) {
  place["low"] = 1
  while (place["low"] < count - 1 && x > points[place["low"] + 1]) place["low"]++
  place["weight"] = (x - points[place["low"]]) / (points[place["low"] + 1] - points[place["low"]])
}

/^ *pin\("/ {
  in_pin = ($0 ~ /pin\("smp_in\[17\]"\)/)
}

in_pin && /timing_type : setup_rising;/ { in_setup = 1 }
in_pin && /timing_type : hold_rising;/  { in_setup = 0 }
in_pin && in_setup && /rise_constraint/ { in_rise = 1 }
in_rise && /index_1\(/ { clock_count = axis($0, clock_points) }
in_rise && /index_2\(/ { data_count = axis($0, data_points) }
in_rise && /values\("/ {
  in_values = 1
  rows = 0
  match($0, /^ */)
  indent = substr($0, 1, RLENGTH)
}

in_values {
  text = $0
  while (match(text, /"[^"]+"/)) {
    rows++
    split(substr(text, RSTART + 1, RLENGTH - 2), row, ",")
    for (i = 1; i <= data_count; i++) table[rows, i] = row[i]
    text = substr(text, RSTART + RLENGTH)
  }
  if ($0 !~ /\);/) next

  locate(clock_points, clock_count, clock, at_clock)
  locate(data_points, data_count, data, at_data)
  r = at_clock["low"]
  c = at_data["low"]
  low  = table[r, c] + at_data["weight"] * (table[r, c + 1] - table[r, c])
  high = table[r + 1, c] + at_data["weight"] * (table[r + 1, c + 1] - table[r + 1, c])
  value = sprintf("%.5f", low + at_clock["weight"] * (high - low))
  flat = value
  for (i = 2; i <= data_count; i++) flat = flat "," value
  for (i = 1; i <= rows; i++) {
    print indent (i == 1 ? "values(" : "       ") "\"" flat "\"" (i < rows ? ", \\" : ");")
  }
  in_values = 0
  in_rise = 0
  in_setup = 0
  flattened++
  next
}

{ print }

END {
  if (flattened != 1 || clock_count < 2 || data_count < 2) {
    print "liberty_flat_setup: flattened " flattened + 0 " tables, not 1 two-axis table" > "/dev/stderr"
    exit 1
  }
}
