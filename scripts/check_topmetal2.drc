# The kit's recommended rule TM2.bR drawn as the kit's rule table states it: a TopMetal2 line wider than 5.0 um keeps
# 5.0 um of space to other TopMetal2 over a parallel run of more than 50.0 um. Inductor areas are left out, as in the
# kit's deck. Edge pairs are checked transparently, so a shape in between shields nothing.
# klayout -b -r scripts/check_topmetal2.drc -rd input=GDS -rd topcell=NAME -rd report=LYRDB
source($input, $topcell)
report("TopMetal2 wide-line space (TM2.bR)", $report)
deep
threads(4)

topmetal2 = input(134, 0).not(input(27, 0))
wide = topmetal2.sized(-2.5.um).sized(2.5.um)
pairs = topmetal2.sep(wide, 5.0.um, projection_limits(50.001.um, nil), transparent)
pairs.output("TM2.bR", "Min. space beside a TopMetal2 line wider than 5.0 um, over a run of more than 50.0 um, is 5.0 um")

puts "topmetal2 polygons #{topmetal2.count}, wide lines #{wide.count}"
puts "TM2.bR edge pairs #{pairs.count}"
markers = pairs.polygons.merged
puts "TM2.bR markers #{markers.count}"
markers.each do |marker|
  box = marker.bbox
  puts "TM2.bR marker at (#{'%.2f' % (box.center.x)}, #{'%.2f' % (box.center.y)}), #{'%.2f' % (box.width)} x #{'%.2f' % (box.height)} um"
end
