# TopMetal2 wide-line space (make tm2-wide-space)
#
# The kit's design rule TM2.bR: the space of TopMetal2 lines, where at least one of them is wider than
# 5.0 um and they run side by side for more than 50.0 um, is at least 5.0 um (not checked inside IND
# regions). The kit's KLayout deck writes this rule as a separation check between TopMetal2 and TopMetal2's
# own wide part, and that check gives no marker between two wide lines: two 10 um lines 4 um apart over
# 200 um, as in tests/cases/tm2_wide_space, pass it in deep and flat mode. The sign-off run shows no TM2.bR
# marker either. This check takes the rule as the kit's rule table states it: the wide part of TopMetal2
# (what is left after sizing down and up by half of 5.0 um) is checked against itself and against the
# rest of TopMetal2, each as a space in projection, over a projected run of more than 50.0 um.
#
# klayout -b -r scripts/tm2_wide_space.drc -rd input=GDS -rd report=LYRDB
# The last line printed is 'tm2-wide-space: pass, ...' or 'tm2-wide-space: FAIL, ...'.

SPACE = 5.0
WIDTH = 5.0
RUN = 50.0

# KLayout takes a relative report path from the layout's folder, so both paths are made absolute here
source(File.expand_path($input))
report("TopMetal2 wide-line space (TM2.bR)", File.expand_path($report))
deep

topmetal2 = input(134, 0)
ind = input(27, 0)
count = topmetal2.count
if count == 0
  puts "tm2-wide-space: FAIL, no TopMetal2 (134/0) shape in #{$input}"
  raise "no TopMetal2 shape"
end
checked = topmetal2.not(ind)
wide = checked.sized(-(WIDTH / 2).um).sized((WIDTH / 2).um)
narrow = checked.not(wide)
wide_wide = wide.space(SPACE.um, projection, projection_limits((RUN + 0.001).um, nil))
wide_narrow = wide.sep(narrow, SPACE.um, projection, projection_limits((RUN + 0.001).um, nil))
markers = wide_wide + wide_narrow
markers.output("TM2.bR", "Min. space beside a TopMetal2 line wider than #{WIDTH} um, over a run of more than #{RUN} um, is #{SPACE} um")

puts "tm2-wide-space: #{count} TopMetal2 shapes, #{wide.count} wide parts, #{narrow.count} other parts"
n = markers.count
# The markers come in micrometres (DEdgePair)
markers.each do |pair|
  box = pair.bbox
  printf("marker: rule/TM2.bR at (%.2f, %.2f), space %.2f um, run %.2f um\n",
         box.center.x, box.center.y, pair.distance, [pair.first.length, pair.second.length].min)
end
if n > 0
  puts "tm2-wide-space: FAIL, #{n} markers of TM2.bR"
else
  puts "tm2-wide-space: pass, no marker of TM2.bR"
end
