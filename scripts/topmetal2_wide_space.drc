# ============================================================================
# topmetal2_wide_space.drc : TopMetal2 space beside wide lines (TM2.bR)
# ============================================================================
#
# The kit's rule list gives TM2.bR as a recommended rule: a TopMetal2 line
# beside a line wider than 5.0 um keeps at least 5.0 um of space where the
# two run in parallel for more than 50.0 um, except inside IND regions.
#
# This deck measures that relation with every facing edge judged on its own
# (transparent): on a test pair of two 14 um lines 2 um apart the kit's
# deck, run with only its topmetal2 table, reported no TM2.bR marker, since
# the wide part of each line is drawn on top of the line itself and its edge
# hides the pair from the default shielded measurement.
#
# Run: klayout -b -r topmetal2_wide_space.drc -rd input=GDS -rd topcell=TOP
#      -rd report=OUT.lyrdb
# Layers: TopMetal2 drawing 134/0, IND drawing 27/0 (the kit's layer map).

source($input, $topcell)
report("TopMetal2 space beside wide lines", $report)
flat

wide_width  = 5.0
min_space   = 5.0
min_run     = 50.0

lines = input(134, 0) - input(27, 0)
puts "TopMetal2 polygons #{lines.merged.count}"
# Parts of a line wider than wide_width: a line of exactly that width
# vanishes when shrunk by half of it on each side.
wide  = lines.sized(-wide_width / 2).sized(wide_width / 2)
found = lines.separation(wide, min_space.um, projection_limits(min_run.um + 1.dbu, nil), transparent)
found.output("TM2.bR", "TopMetal2 space beside a line wider than #{wide_width} um over a run of more than #{min_run} um is at least #{min_space} um")
puts "TM2.bR markers #{found.count}"
puts "topmetal2_wide_space completed"
