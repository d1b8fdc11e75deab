# Tables of a written timing model, edited in place

# Lines of a Liberty file, and the file written back from them
proc read_lines {file} {
  set channel [open $file]
  set lines [split [read -nonewline $channel] \n]
  close $channel
  return $lines
}

proc write_lines {file lines} {
  set channel [open $file w]
  puts $channel [join $lines \n]
  close $channel
}

# Axes of each table template: {name {variable_1 X variable_2 Y index_1 {..} index_2 {..}}}
proc table_templates {lines} {
  set templates {}
  set name ""
  foreach line $lines {
    if {[regexp {^\s*lu_table_template\((\w+)\)\s*\{} $line -> name]} {
      dict set templates $name {}
    } elseif {$name ne "" && [regexp {^\s*(variable_\d) : (\w+);} $line -> key value]} {
      dict set templates $name $key $value
    } elseif {$name ne "" && [regexp {^\s*(index_\d)\("([^"]*)"\);} $line -> key values]} {
      dict set templates $name $key [split $values ,]
    } elseif {[regexp {^\s*\}} $line]} {
      set name ""
    }
  }
  return $templates
}

# Every timing group of the cell, as a dict of pin, related, type and tables, where each table is
# {kind template first last} and first and last are the lines that hold its values
proc timing_groups {lines} {
  set groups {}
  set pin ""
  set group ""
  set number -1
  foreach line $lines {
    incr number
    if {$group eq ""} {
      regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> pin
      if {[regexp {^\s*timing\(\)\s*\{} $line]} {
        set group [dict create pin $pin related "" type "" tables {}]
        set table ""
        set depth 1
      }
      continue
    }
    if {[regexp {^\s*related_pin : "([^"]+)";} $line -> related]} {
      dict set group related $related
    } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
      dict set group type $type
    } elseif {[regexp {^\s*(\w+)\((\w+)\)\s*\{} $line -> kind template]} {
      set table [list $kind $template]
    }
    if {[string match *values(* $line] && [llength $table] == 2} {
      lappend table $number
    }
    if {[regexp {\);\s*$} $line] && [llength $table] == 3} {
      dict lappend group tables [concat $table $number]
      set table ""
    }
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {!$depth} {
      lappend groups $group
      set group ""
    }
  }
  return $groups
}

# Numbers of a table's values lines, row by row
proc table_rows {lines first last} {
  lmap line [lrange $lines $first $last] {
    if {![regexp {"([^"]*)"} $line -> values]} {
      error "no values in '$line'"
    }
    split $values ,
  }
}

# Values lines of a table from its rows, in the writer's layout
proc table_lines {rows} {
  set written {}
  set count [llength $rows]
  foreach row $rows {
    set text [join [lmap value $row { format_value $value }] ,]
    set head [expr {[llength $written] ? " \"" : " values(\""}]
    set tail [expr {[llength $written] == $count - 1 ? "\");" : "\",\\"}]
    lappend written $head$text$tail
  }
  return $written
}

proc format_value {value} {
  set text [format %.2f $value]
  set text [string trimright [string trimright $text 0] .]
  expr {$text in {"" "-0"} ? "0" : $text}
}

# A table's values replaced by rows of the same shape, so that the lines of every other group stay where they are
proc replace_table {lines table rows} {
  lassign $table kind template first last
  set old [table_rows $lines $first $last]
  if {[llength $rows] != [llength $old] || [llength [lindex $rows 0]] != [llength [lindex $old 0]]} {
    error "the $kind table at line [expr {$first + 1}] has another shape"
  }
  lreplace $lines $first $last {*}[table_lines $rows]
}

# A table's value at a point given by variable, linear along each axis and held at its ends
proc table_value {template rows point} {
  set variables [lmap key {variable_1 variable_2} {
    expr {[dict exists $template $key] ? [dict get $template $key] : [continue]}
  }]
  set column [lmap row $rows { interpolate [dict get $template index_[llength $variables]] $row \
    [dict get $point [lindex $variables end]] }]
  if {[llength $variables] == 1} {
    return [lindex $column 0]
  }
  interpolate [dict get $template index_1] $column [dict get $point [lindex $variables 0]]
}

proc interpolate {index values x} {
  if {[llength $index] == 1 || $x <= [lindex $index 0]} {
    return [lindex $values 0]
  }
  foreach low [lrange $index 0 end-1] high [lrange $index 1 end] below [lrange $values 0 end-1] \
      above [lrange $values 1 end] {
    if {$x <= $high} {
      return [expr {$below + ($above - $below) * ($x - $low) / ($high - $low)}]
    }
  }
  return [lindex $values end]
}
