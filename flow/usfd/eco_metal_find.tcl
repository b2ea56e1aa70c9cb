# ---------------------------------------------------------------
# eco_metal_find.tcl : registers and taps found by function
# ---------------------------------------------------------------

# A change file names registers by their RTL names and finds every other
# net it taps by connectivity from them. Each tap is accepted only when
# its Boolean function, computed from the Liberty functions of its cone,
# equals the function that the change expects. A register stands in a
# function for the value that it loaded from its D pin, so the register's
# output pin may be either polarity of it.
set ::eco_input_limit 14
set ::eco_entries     {}
set ::eco_checks      0
set ::eco_expecting   1

# ---------------------------------------------------------------
# Liberty models
# ---------------------------------------------------------------

# Liberty function of a pin, as a lambda over the truth tables of its inputs
proc eco_lib_function {master pin} {
  set key $master/$pin
  if {[info exists ::eco_lib_functions($key)]} { return $::eco_lib_functions($key) }
  set text ""
  foreach port [get_lib_pins -quiet */$master/$pin] {
    if {![catch {$port function} text] && $text ne ""} break
    set text ""
  }
  set ::eco_lib_functions($key) [expr {$text eq "" ? "" : [eco_lib_expression $text $key]}]
  return $::eco_lib_functions($key)
}

proc eco_lib_expression {text where} {
  set code ""
  set last operator
  foreach token [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*|[01]|[!*&+|^()]|\S} $text] {
    set operand [regexp {^([A-Za-z_]|[01]$|\()} $token]
    if {$operand && $last eq "operand"} { append code " & " }
    switch -regexp -- $token {
      {^[A-Za-z_]} { append code "\[dict get \$in $token\]"; set last operand }
      {^1$}        { append code "\$mask"; set last operand }
      {^0$}        { append code "0"; set last operand }
      {^!$}        { append code "~"; set last operator }
      {^[*&]$}     { append code " & "; set last operator }
      {^[+|]$}     { append code " | "; set last operator }
      {^\^$}       { append code " ^ "; set last operator }
      {^\($}       { append code "("; set last operator }
      {^\)$}       { append code ")"; set last operand }
      default      { error "eco_find: unparsed Liberty function '$text' of $where" }
    }
  }
  return [list {in mask} "expr {($code) & \$mask}"]
}

# Flip-flops from the ff groups of the Liberty files. For each output the
# model gives 1 when the pin shows the value loaded from D and 0 when it
# shows its complement, with the scan enable and scan input low.
proc eco_flop_models {} {
  if {[info exists ::eco_flops]} { return $::eco_flops }
  set files {}
  foreach name {LIB_FILES SLOW_LIB_FILES} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { set files $::env($name); break }
  }
  if {![llength $files]} { error "eco_find: no Liberty files in LIB_FILES or SLOW_LIB_FILES" }
  set ::eco_flops {}
  foreach file $files {
    if {![file exists $file]} { error "eco_find: no Liberty file $file" }
    set reader [expr {[string match *.gz $file] ? "zcat" : "cat"}]
    set lines [exec sh -c "$reader '$file' | grep -E '^\\s*cell *\\(|^\\s*ff *\\(|next_state' || true"]
    set cell ""
    set state ""
    foreach line [split $lines "\n"] {
      if {[regexp {^\s*cell\s*\(\s*"?([^")\s]+)} $line -> name]} { set cell $name; set state ""; continue }
      if {[regexp {^\s*ff\s*\(\s*"?(\w+)"?\s*,\s*"?(\w+)} $line -> first second]} { set state [list $first $second]; continue }
      if {$state ne "" && [regexp {next_state\s*:\s*"([^"]+)"} $line -> next]} {
        dict set ::eco_flops $cell [list {*}$state $next]
        set state ""
      }
    }
  }
  if {![dict size $::eco_flops]} { error "eco_find: no flip-flop in the Liberty files" }
  return $::eco_flops
}

proc eco_flop_polarity {master pin} {
  set key $master/$pin
  if {[info exists ::eco_polarity($key)]} { return $::eco_polarity($key) }
  lassign [dict get [eco_flop_models] $master] first second next
  set function [eco_lib_function $master $pin]
  if {$function eq ""} { error "eco_find: no function for output $pin of $master" }
  set values {}
  foreach loaded {0 1} {
    set inputs {}
    foreach name [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $next] { dict set inputs $name 0 }
    dict set inputs D $loaded
    set state [apply [eco_lib_expression $next $master] $inputs 1]
    lappend values [apply $function [dict create $first $state $second [expr {1 - $state}]] 1]
  }
  switch -- $values {
    {0 1}   { set polarity 1 }
    {1 0}   { set polarity 0 }
    default { error "eco_find: output $pin of $master does not follow D" }
  }
  set ::eco_polarity($key) $polarity
  return $polarity
}

# Kind of a cell: flop, logic or opaque (macros, clock gates, latches)
proc eco_kind {master} {
  set name [$master getName]
  if {[info exists ::eco_kinds($name)]} { return $::eco_kinds($name) }
  set kind opaque
  if {[dict exists [eco_flop_models] $name]} {
    set kind flop
  } elseif {![$master isBlock]} {
    set inputs {}
    set outputs {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} continue
      if {[$mterm getIoType] eq "INPUT"} { lappend inputs [$mterm getName] }
      if {[$mterm getIoType] eq "OUTPUT"} { lappend outputs [$mterm getName] }
    }
    set kind [expr {[llength $outputs] ? "logic" : "opaque"}]
    foreach pin $outputs {
      set function [eco_lib_function $name $pin]
      if {$function eq ""} { set kind opaque }
      foreach {match used} [regexp -all -inline {dict get \$in (\w+)} $function] {
        if {$used ni $inputs} { set kind opaque }
      }
    }
  }
  set ::eco_kinds($name) $kind
  return $kind
}

# ---------------------------------------------------------------
# Registers by RTL name
# ---------------------------------------------------------------

# Synthesis appends the mapped type ($_SDFFE_PP0P_) or _reg to a register's
# name, and a flattened netlist escapes the hierarchy and the brackets.
proc eco_rtl_name {name} {
  set name [string map {\\ ""} $name]
  regsub {\$_[A-Za-z0-9_]*_$} $name {} name
  regsub {_reg((\[\d+\])*)$} $name {\1} name
  return $name
}

proc eco_register_index {} {
  if {[info exists ::eco_registers]} { return $::eco_registers }
  set ::eco_registers {}
  foreach inst [[eco_block] getInsts] {
    if {[eco_kind [$inst getMaster]] ne "flop"} continue
    dict lappend ::eco_registers [eco_rtl_name [$inst getName]] [$inst getName]
  }
  return $::eco_registers
}

proc eco_register {name} {
  set index [eco_register_index]
  if {![dict exists $index $name]} { error "eco_register: no register $name" }
  set found [dict get $index $name]
  if {[llength $found] != 1} { error "eco_register: [llength $found] registers match $name: [join $found {, }]" }
  return [lindex $found 0]
}

# Output net of a register, the single output of its cell
proc eco_register_net {name} {
  set inst [eco_inst [eco_register $name]]
  set nets {}
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} { lappend nets [[$term getNet] getName] }
  }
  if {[llength $nets] != 1} { error "eco_register_net: $name drives [llength $nets] nets" }
  return [lindex $nets 0]
}

# Name of a value in a function: a register's RTL name (a used spare's
# label), a port's name, or INST/PIN of a cell that is not modelled
proc eco_value_name {term} {
  set inst [$term getInst]
  if {[eco_kind [$inst getMaster]] eq "flop"} {
    dict for {label spare} $::eco_choice {
      if {$spare eq [$inst getName]} { return $label }
    }
    return [eco_rtl_name [$inst getName]]
  }
  return [string map {\\ ""} "[$inst getName]/[[$term getMTerm] getName]"]
}

# ---------------------------------------------------------------
# Cones
# ---------------------------------------------------------------

# Source of a net: {value NAME POLARITY} or {logic DRIVER}
proc eco_source_of {net} {
  if {[info exists ::eco_cuts([$net getName])]} { return [list value $::eco_cuts([$net getName]) 1] }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] in {INPUT INOUT}} { return [list value [string map {\\ ""} [$bterm getName]] 1] }
  }
  set driver [eco_driver $net]
  if {$driver eq "NULL"} { error "eco_find: net [$net getName] has no driver" }
  set master [[$driver getInst] getMaster]
  switch -- [eco_kind $master] {
    flop   { return [list value [eco_value_name $driver] [eco_flop_polarity [$master getName] [[$driver getMTerm] getName]]] }
    opaque { return [list value [eco_value_name $driver] 1] }
  }
  return [list logic $driver]
}

proc eco_logic_inputs {driver} {
  set inputs {}
  foreach term [[$driver getInst] getITerms] {
    if {![$term isInputSignal] || [$term getSigType] in {POWER GROUND}} continue
    if {[$term getNet] eq "NULL"} { error "eco_find: input [[$driver getInst] getName]/[[$term getMTerm] getName] is open" }
    lappend inputs $term
  }
  return $inputs
}

# Values that a net depends on, or * above the input limit. An input
# whose own cone is above the limit counts as one value, net:NAME.
proc eco_support {net} {
  set key [$net getName]
  if {[info exists ::eco_supports($key)]} { return $::eco_supports($key) }
  set source [eco_source_of $net]
  if {[lindex $source 0] eq "value"} {
    set support [list [lindex $source 1]]
  } else {
    set support {}
    foreach term [eco_logic_inputs [lindex $source 1]] {
      set inner [eco_support [$term getNet]]
      if {$inner eq "*"} { set inner [list "net:[[$term getNet] getName]"] }
      set support [lsort -unique [concat $support $inner]]
      if {[llength $support] > $::eco_input_limit} { set support *; break }
    }
  }
  set ::eco_supports($key) $support
  return $support
}

# Truth table of one value: bit i holds the value for assignment i, in
# which value k is bit k of i.
proc eco_value_table {index count} {
  set width [expr {1 << $count}]
  set span  [expr {1 << $index}]
  set table [expr {((1 << $span) - 1) << $span}]
  for {set period [expr {2 * $span}]} {$period < $width} {set period [expr {2 * $period}]} {
    set table [expr {$table | ($table << $period)}]
  }
  return $table
}

proc eco_truth {net values} {
  set key [$net getName]
  if {[info exists ::eco_tables($key)]} { return $::eco_tables($key) }
  set mask [expr {(1 << (1 << [llength $values])) - 1}]
  set source [eco_source_of $net]
  set index [lsearch -exact $values "net:$key"]
  if {$index >= 0} { set source [list value "net:$key" 1] }
  if {[lindex $source 0] eq "value"} {
    lassign $source kind name polarity
    set index [lsearch -exact $values $name]
    if {$index < 0} { error "eco_find: $name is outside the inputs of the function" }
    set table [eco_value_table $index [llength $values]]
    if {!$polarity} { set table [expr {~$table & $mask}] }
  } else {
    set driver [lindex $source 1]
    set master [[[$driver getInst] getMaster] getName]
    set inputs {}
    foreach term [eco_logic_inputs $driver] {
      dict set inputs [[$term getMTerm] getName] [eco_truth [$term getNet] $values]
    }
    set table [apply [eco_lib_function $master [[$driver getMTerm] getName]] $inputs $mask]
  }
  set ::eco_tables($key) $table
  return $table
}

proc eco_forget {} {
  array unset ::eco_tables
}

# The netlist or the cuts changed
proc eco_forget_supports {} {
  array unset ::eco_supports
  array unset ::eco_tables
}

# ---------------------------------------------------------------
# Expected functions
# ---------------------------------------------------------------

# A function is a Tcl expression over values named as in the netlist:
# registers by RTL name, a bit as name[3], a field as name[9:4] (an
# unsigned number), ports by name, and a spare flip-flop by its label.
proc eco_tokens {expression} {
  set pattern {^(\s+|0[xX][0-9a-fA-F]+|\d+|[A-Za-z_][A-Za-z0-9_]*(/[A-Za-z_][A-Za-z0-9_]*)*(\[\d+(:\d+)?\])?|.)}
  set tokens {}
  while {$expression ne ""} {
    regexp $pattern $expression token
    lappend tokens $token
    set expression [string range $expression [string length $token] end]
  }
  return $tokens
}

proc eco_token_bits {token} {
  if {![regexp {^([A-Za-z_][A-Za-z0-9_/]*)(\[(\d+)(:(\d+))?\])?$} $token -> name - high - low]} { return {} }
  if {$high eq ""} { return [list $name] }
  if {$low eq ""} { return [list "$name\[$high\]"] }
  set bits {}
  for {set bit $high} {$bit >= $low} {incr bit -1} { lappend bits "$name\[$bit\]" }
  return $bits
}

proc eco_expression_values {expression} {
  set values {}
  foreach token [eco_tokens $expression] { lappend values {*}[eco_token_bits $token] }
  return [lsort -unique $values]
}

proc eco_expression_table {expression values} {
  set code ""
  foreach token [eco_tokens $expression] {
    set bits [eco_token_bits $token]
    if {![llength $bits]} { append code $token; continue }
    set terms {}
    set weight [llength $bits]
    foreach bit $bits {
      incr weight -1
      lappend terms "(\$a([lsearch -exact $values $bit]) << $weight)"
    }
    append code "([join $terms { | }])"
  }
  set count [llength $values]
  set bits {}
  for {set assignment 0} {$assignment < (1 << $count)} {incr assignment} {
    for {set k 0} {$k < $count} {incr k} { set a($k) [expr {($assignment >> $k) & 1}] }
    if {[catch {expr $code} result]} { error "eco_find: cannot evaluate '$expression': $result" }
    lappend bits [expr {$result ? 1 : 0}]
  }
  return [expr 0b[join [lreverse $bits] ""]]
}

# First assignment at which two tables differ, as a readable list
proc eco_difference {values found expected care} {
  set differ [expr {($found ^ $expected) & $care}]
  set assignment 0
  while {!(($differ >> $assignment) & 1)} { incr assignment }
  set text {}
  set k 0
  foreach value $values {
    lappend text "$value=[expr {($assignment >> $k) & 1}]"
    incr k
  }
  return "[join $text {, }] gives [expr {($found >> $assignment) & 1}], not [expr {($expected >> $assignment) & 1}]"
}

# Compares a net with a function. Options: -when COND compares only where
# COND holds, -cut {NAME NET ...} takes those nets as values, and -given
# {VALUE CONSTANT ...} compares with those values fixed (see eco_ternary).
proc eco_compare {net expression args} {
  set options [dict merge {-when 1 -cut {} -given {}} $args]
  if {[llength [dict get $options -cut]]} {
    array unset ::eco_cuts
    foreach {name cut} [dict get $options -cut] { set ::eco_cuts([[eco_net $cut] getName]) $name }
    eco_forget_supports
  }
  eco_forget
  if {[llength [dict get $options -given]]} {
    set result [eco_compare_given $net $expression [dict get $options -given]]
    eco_uncut
    return $result
  }
  set support [eco_support $net]
  if {$support eq "*"} {
    eco_uncut
    return [list 0 "it depends on more than $::eco_input_limit values"]
  }
  set values [lsort -unique [concat $support [eco_expression_values $expression] \
    [eco_expression_values [dict get $options -when]]]]
  if {[llength $values] > $::eco_input_limit} {
    eco_uncut
    return [list 0 "it and the function depend on [llength $values] values"]
  }
  set found    [eco_truth $net $values]
  set expected [eco_expression_table $expression $values]
  set care     [eco_expression_table [dict get $options -when] $values]
  eco_uncut
  eco_forget
  if {(($found ^ $expected) & $care) == 0} { return [list 1 ""] }
  return [list 0 [eco_difference $values $found $expected $care]]
}

proc eco_uncut {} {
  if {[array size ::eco_cuts]} {
    array unset ::eco_cuts
    eco_forget_supports
  }
}

# Function check of a net or pin, which stops the stage on a mismatch
proc eco_check {name expression args} {
  set net [eco_net $name]
  eco_forget_supports
  lassign [eco_compare $net $expression {*}$args] equal reason
  set text "'$expression'"
  if {[dict exists $args -when]} { append text " where '[dict get $args -when]'" }
  if {[dict exists $args -given]} {
    append text " with [join [lmap {name constant} [dict get $args -given] {string cat $name = $constant}] {, }]"
  }
  if {!$equal} { error "eco_check: [$net getName] is not $text ($reason)" }
  incr ::eco_checks
  puts "eco_check: [$net getName] is $text"
  return [$net getName]
}

# Check of the changed netlist, made once the change is applied
proc eco_expect {name expression args} {
  if {$::eco_mode eq "record"} { lappend ::eco_ops [list eco_expect $name $expression {*}$args]; return }
  if {$::eco_expecting} { eco_check $name $expression {*}$args }
}

# ---------------------------------------------------------------
# Checks with fixed values
# ---------------------------------------------------------------

# A cone too wide for a truth table, the read multiplexer ahead of a
# read-data register for instance, is checked with some of its values
# fixed. The values of the function are kept, and every other value is
# unknown, so a check passes only when it holds for all of them. Each net
# is a pair of tables {can be 0, can be 1} over the kept values. This is
# conservative: a function that a reconvergent cone fixes may read as
# unknown, and the check then fails.
proc eco_given_bits {given} {
  set bits {}
  foreach {field constant} $given {
    set names [eco_token_bits $field]
    if {![llength $names] || ![string is integer -strict $constant]} { error "eco_find: cannot fix '$field' to '$constant'" }
    set weight [llength $names]
    foreach name $names {
      incr weight -1
      dict set bits $name [expr {($constant >> $weight) & 1}]
    }
  }
  return $bits
}

proc eco_ternary {net values fixed mask} {
  set key [$net getName]
  if {[info exists ::eco_ternaries($key)]} { return $::eco_ternaries($key) }
  set source [eco_source_of $net]
  if {[lindex $source 0] eq "value"} {
    lassign $source kind name polarity
    if {[dict exists $fixed $name]} {
      set bit [expr {[dict get $fixed $name] ^ !$polarity}]
      set pair [expr {$bit ? [list 0 $mask] : [list $mask 0]}]
    } elseif {[set index [lsearch -exact $values $name]] >= 0} {
      set table [eco_value_table $index [llength $values]]
      if {!$polarity} { set table [expr {~$table & $mask}] }
      set pair [list [expr {~$table & $mask}] $table]
    } else {
      set pair [list $mask $mask]
    }
  } else {
    set driver [lindex $source 1]
    set function [eco_lib_function [[[$driver getInst] getMaster] getName] [[$driver getMTerm] getName]]
    set pins {}
    set pairs {}
    foreach term [eco_logic_inputs $driver] {
      lappend pins [[$term getMTerm] getName]
      lappend pairs [eco_ternary [$term getNet] $values $fixed $mask]
    }

    # Every input combination, where the inputs can take it
    set low 0
    set high 0
    for {set combination 0} {$combination < (1 << [llength $pins])} {incr combination} {
      set where $mask
      set inputs {}
      set k 0
      foreach pin $pins pair $pairs {
        set bit [expr {($combination >> $k) & 1}]
        set where [expr {$where & [lindex $pair $bit]}]
        dict set inputs $pin $bit
        incr k
      }
      if {!$where} continue
      if {[apply $function $inputs 1]} { set high [expr {$high | $where}] } else { set low [expr {$low | $where}] }
    }
    set pair [list $low $high]
  }
  set ::eco_ternaries($key) $pair
  return $pair
}

proc eco_compare_given {net expression given} {
  set fixed [eco_given_bits $given]
  set values [eco_expression_values $expression]
  foreach value $values {
    if {[dict exists $fixed $value]} { error "eco_find: $value is both fixed and a value of '$expression'" }
  }
  if {[llength $values] > $::eco_input_limit} { return [list 0 "the function depends on [llength $values] values"] }
  set mask [expr {(1 << (1 << [llength $values])) - 1}]
  array unset ::eco_ternaries
  lassign [eco_ternary $net $values $fixed $mask] low high
  array unset ::eco_ternaries
  set expected [eco_expression_table $expression $values]
  set wrong [expr {($expected & $low) | (~$expected & $high & $mask)}]
  if {!$wrong} { return [list 1 ""] }
  set assignment 0
  while {!(($wrong >> $assignment) & 1)} { incr assignment }
  set text {}
  set k 0
  foreach value $values {
    lappend text "$value=[expr {($assignment >> $k) & 1}]"
    incr k
  }
  if {![llength $text]} { set text it }
  set can [expr {(($low >> $assignment) & 1) && (($high >> $assignment) & 1) ? "0 or 1" : (($high >> $assignment) & 1)}]
  return [list 0 "[join $text {, }] gives $can, not [expr {($expected >> $assignment) & 1}]"]
}

# ---------------------------------------------------------------
# Taps
# ---------------------------------------------------------------

proc eco_data_pin {register} {
  set inst [eco_inst [eco_register $register]]
  set term [$inst findITerm D]
  if {$term eq "NULL" || [$term getNet] eq "NULL"} { error "eco_tap: $register has no connected D pin" }
  return $term
}

# Copy of a function nearest to a register's D pin: the net, among those
# of the fan-in cone that carry the function, with the fewest cells
# between it and D. Repair buffers ahead of the gates therefore stay
# ahead of the tap. The pin of the cell at which the net enters the cone
# is kept for eco_entry. With -optional, a function that no net carries
# gives an empty name instead of a stop.
proc eco_tap_at {register expression {missing stop}} {
  if {$missing ni {stop -optional}} { error "eco_tap: unknown option $missing" }
  set data [eco_data_pin $register]
  set level [list [list [$data getNet] $data]]
  set seen {}
  set entries {}
  eco_forget_supports
  for {set depth 0} {$depth < 12 && [llength $level]} {incr depth} {
    set matches {}
    set next {}
    foreach item $level {
      lassign $item net entry
      dict lappend entries [$net getName] [eco_term_name $entry]
      if {[dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      if {[lindex [eco_compare $net $expression] 0]} { lappend matches [$net getName] }
      set source [eco_source_of $net]
      if {[lindex $source 0] ne "logic"} continue
      foreach term [eco_logic_inputs [lindex $source 1]] { lappend next [list [$term getNet] $term] }
    }
    set matches [lsort -unique $matches]
    if {[llength $matches] == 1} {
      set net [lindex $matches 0]
      dict set ::eco_entries $net [lsort -unique [dict get $entries $net]]
      puts "eco_tap: '$expression' at $register is $net, [expr {$depth}] cells from D, entering at [join [lsort -unique [dict get $::eco_entries $net]] {, }]"
      incr ::eco_checks
      return $net
    }
    if {[llength $matches] > 1} { error "eco_tap: [llength $matches] nets carry '$expression' at the same depth of $register: [join $matches {, }]" }
    set level $next
  }
  if {$missing eq "-optional"} {
    puts "eco_tap: no net within 12 cells of $register/D carries '$expression'"
    return ""
  }
  error "eco_tap: no net within 12 cells of $register/D carries '$expression'"
}

proc eco_term_name {term} {
  return "[[$term getInst] getName]/[[$term getMTerm] getName]"
}

# Driving pin of a net, INST/PIN
proc eco_driver_pin {name} {
  set driver [eco_driver [eco_net $name]]
  if {$driver eq "NULL"} { error "eco_driver_pin: $name has no driving cell" }
  return [eco_term_name $driver]
}

# Pin at which a net found by eco_tap_at enters the register's cone
proc eco_entry {net} {
  if {![dict exists $::eco_entries $net]} { error "eco_entry: $net was not found by eco_tap_at" }
  set pins [dict get $::eco_entries $net]
  if {[llength $pins] != 1} { error "eco_entry: $net enters the cone at [llength $pins] pins: [join $pins {, }]" }
  return [lindex $pins 0]
}

# A decode of register values, found forward from those registers. The
# gate that computes it is kept free of a new load when repair buffers
# follow it (runs e03 and e04): the tap is then on the first buffer level,
# on its largest buffer, which an extra load slows least.
proc eco_tap_decode {expression} {
  set values [eco_expression_values $expression]
  set level {}
  foreach value $values {
    if {[catch {eco_register_net $value} name]} {
      set bterm [[eco_block] findBTerm $value]
      if {$bterm eq "NULL"} { error "eco_tap: $value is no register and no port" }
      lappend level [$bterm getNet]
    } else {
      lappend level [[eco_block] findNet $name]
    }
  }
  set seen {}
  set matches {}
  eco_forget_supports
  while {[llength $level] && [dict size $seen] < 20000} {
    set next {}
    foreach net $level {
      foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set inst [$term getInst]
        if {[eco_kind [$inst getMaster]] ne "logic"} continue
        foreach output [$inst getITerms] {
          if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
          set out [$output getNet]
          if {[dict exists $seen [$out getName]]} continue
          dict set seen [$out getName] 1
          set support [eco_support $out]
          if {$support eq "*"} continue
          if {[llength [lsort -unique [concat $support $values]]] > [llength $values]} continue
          if {[lindex [eco_compare $out $expression] 0]} { lappend matches [$out getName] }
          lappend next $out
        }
      }
    }
    set level $next
  }
  if {[llength $level]} { error "eco_tap: search for '$expression' stopped at 20000 nets" }
  if {![llength $matches]} { error "eco_tap: no net in the fan-out of [join $values {, }] carries '$expression'" }

  # Gates and their buffer trees
  set roots {}
  foreach name $matches {
    set driver [eco_driver [eco_net $name]]
    set copy 0
    foreach term [eco_logic_inputs $driver] {
      if {[[$term getNet] getName] in $matches} { set copy 1 }
    }
    if {!$copy} { lappend roots $name }
  }
  if {[llength $roots] != 1} { error "eco_tap: [llength $roots] gates compute '$expression': [join $roots {, }]" }
  set root [lindex $roots 0]
  set buffers {}
  foreach term [[eco_net $root] getITerms] {
    if {![$term isInputSignal]} continue
    set output [[$term getInst] getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getName] ni $matches} continue
    set cell [lindex [get_lib_cells */[[[$term getInst] getMaster] getName]] 0]
    set loads [expr {[llength [[$output getNet] getITerms]] - 1}]
    lappend buffers [list [get_property $cell area] $loads [[$output getNet] getName]]
  }
  set buffers [lsort -real -decreasing -index 0 [lsort -integer -decreasing -index 1 [lsort -index 2 $buffers]]]
  set tap [expr {[llength $buffers] ? [lindex $buffers 0 2] : $root}]
  puts "eco_tap: '$expression' is computed on $root by [eco_term_name [eco_driver [eco_net $root]]], tapped on $tap"
  incr ::eco_checks
  return $tap
}

# Gate behind the buffers of a net: its output pin, INST/PIN
proc eco_source {name} {
  set net [eco_net $name]
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [eco_driver $net]
    if {$driver eq "NULL"} { error "eco_source: [$net getName] has no driving cell" }
    set master [[$driver getInst] getMaster]
    set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
    if {[eco_kind $master] ne "logic" || $cell eq "" || ![$cell is_buffer]} {
      return [eco_term_name $driver]
    }
    set net [[lindex [eco_logic_inputs $driver] 0] getNet]
  }
  error "eco_source: more than 16 buffers ahead of $name"
}
