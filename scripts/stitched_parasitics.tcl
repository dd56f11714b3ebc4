# Sourced by the flat timing and boundary path checks, after each copy of the partition has read the
# partition's SPEF under its instance path.
#
# A net across the partition's edge is described in part by each file, and the timer keeps one network per
# net: without this, flat timing saw the partition's wire on a net driven from inside the partition but not
# the top's. The stitched file holds both sides of each such net (scripts/stitch_spef.py) and is read last.
# A warning or error while it is read fails the check through the caller's fail procedure.
set ::stitched_parasitics_dir [file dirname [info script]]

proc read_stitched_parasitics {top_spef block_spef block stitched} {
  set stitcher [file join $::stitched_parasitics_dir stitch_spef.py]
  if {[catch {exec python3 $stitcher $top_spef $block_spef $block $stitched} message]} {
    fail "stitching the parasitics across the partition's edge: $message"
  }
  puts $message
  sta::redirect_string_begin
  read_spef $stitched
  set spef_messages [sta::redirect_string_end]
  if {[regexp -line {^.*(Warning|Error).*$} $spef_messages line]} {
    fail "reading $stitched: $line"
  }
}
