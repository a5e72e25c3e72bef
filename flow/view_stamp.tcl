# The layout tool marks what it writes with its own name on the first line. A view names the make target
# and script that write it instead.
proc stamp_view {path comment} {
  set view_in [open $path]
  set text [read $view_in]
  close $view_in
  regsub {^(#|/\*|//)[^\n]*generated-by[^\n]*\n} $text {} text
  set view_out [open $path w]
  puts $view_out $comment
  puts -nonewline $view_out $text
  close $view_out
}
