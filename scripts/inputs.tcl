# Failure line and input files of the report scripts, which set ::check to the name of their check

proc fail {message} {
  puts "FAIL $::check: $message"
  exit 1
}

# Pairs of environment variable and what it names, each of which must be a readable file
proc require_files {variables} {
  foreach {variable what} $variables {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
      fail "no $what given in $variable"
    }
    if {![file readable $::env($variable)]} {
      fail "$what file $::env($variable) is missing or can't be read"
    }
  }
}
