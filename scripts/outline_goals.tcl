# goals of the limits file as figure, bound and value
proc outline_goals {path} {
  set goals {}
  if {[catch {open $path} file]} {
    return {}
  }
  set table ""
  set figure ""
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*\[} $line]} {
      set table [string trim $line]
      set figure ""
    } elseif {$table ne {[[goal]]}} {
      continue
    } elseif {[regexp {^\s*figure\s*=\s*"([^"]+)"} $line -> name]} {
      set figure $name
    } elseif {$figure ne "" && [regexp {^\s*(min|max)\s*=\s*(\S+)\s*$} $line -> bound value] &&
              [string is double -strict $value]} {
      dict set goals $figure $bound $value
    }
  }
  close $file
  return $goals
}
