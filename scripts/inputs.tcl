# Script inputs from the environment

# A setting that the calling script needs; it stops with status 2 where one is missing
proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "$::script_tag: ERROR $name is not set"
    exit 2
  }
  return $::env($name)
}

proc need_file {path} {
  if {![file readable $path]} {
    puts "$::script_tag: ERROR $path not found"
    exit 2
  }
  return $path
}
