# ======================================================================
# maths_check.tcl: C library maths results against the release's
# ======================================================================

# The placer, the tree builder, the timer and the router call the C
# library's exp, log, pow and trigonometric functions. The library picks
# an FMA or a generic variant of each by the processor's features when a
# program starts, and the two differ in the last bit. That was enough to
# mirror one register of the base placement the other way, so a host
# with the other variant builds another layout. The release was built
# with the FMA variants, and this check stops any stage on a host whose
# results differ.
set expected 4206faa21bcb

set text {}
foreach function {exp log pow sin cos tan atan atan2 asin acos} {
  for {set step 1} {$step <= 4000} {incr step} {
    set x [expr {$step * 0.000731 + 0.0001}]
    switch $function {
      exp     { set value [expr {exp($x - 7.0)}] }
      pow     { set value [expr {pow($x, 1.37)}] }
      atan2   { set value [expr {atan2($x, 1.3)}] }
      asin    { set value [expr {asin(fmod($x, 1.0))}] }
      acos    { set value [expr {acos(fmod($x, 1.0))}] }
      default { set value [expr "$function\(\$x)"] }
    }
    binary scan [binary format d $value] w bits
    append text [format %016lx $bits]
  }
}
set digest [string range [exec sha1sum << $text] 0 11]

if {$argv eq "--print"} {
  puts $digest
} elseif {$digest ne $expected} {
  puts stderr "maths check: the C library gives digest $digest, the release's is $expected"
  puts stderr "maths check: this host lacks FMA or AVX2, masks them (GLIBC_TUNABLES), or has another C library"
  exit 1
}
