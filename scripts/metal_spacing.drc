# Spacing floor of M1, M2 and M3 at every edge, short ones included.
#
# The kit's design rule manual allows no two edges of M1, M2 or M3 closer than
# 18 nm (rule S.1; the line-end rules S.2 to S.6 ask for more). The flow's
# KLayout deck, which sign-off runs, keeps an S.1 marker only where neither
# edge is shorter than 36 nm, and an S.2 marker only where no edge is 36 nm or
# longer, so a gap at a line end (an 18 nm edge) next to a long edge, or
# between two line ends, is reported by neither. This script measures every
# gap on the merged layer, Euclidean, whatever the lengths of its edges. A
# layer is its drawing shapes (datatype 0) and its pin shapes (datatype 251)
# together, since a pin's shape is metal of that layer.
#
#   klayout -b -r scripts/metal_spacing.drc -rd input=GDS -rd top=CELL \
#     -rd report=OUT.lyrdb [-rd summary=OUT.txt] [-rd threads=N]
#
# Sign-off runs it as an own deck ([decks] own in each level's sign-off
# configuration), which passes top_cell in place of top and no summary; each
# layer's markers are then the item own/metal_spacing/LAYER.S.1.floor.
#
# The summary holds one line per layer, "LAYER markers N", then up to 50
# marker places per layer (centre of the gap, um), then "done". A marker is a
# pair of edges; where two corners face each other, each pair of their edges
# is one.

top_name = $top || $top_cell
top_name || raise("no top cell: give top (or top_cell)")
source($input, top_name)
report("Metal spacing floor (18 nm, every edge)", $report)
deep
threads(($threads || "4").to_i)

floor = 18.nm
layers = [["M1", 19], ["M2", 20], ["M3", 30]]

summary = $summary ? File.open($summary, "w") : File.open(File::NULL, "w")
summary.tap do |out|
  layers.each do |name, number|
    markers = (input(number, 0) + input(number, 251)).space(floor, euclidian)
    markers.output("#{name}.S.1.floor", "#{name}: two edges closer than 18 nm, short edges included")
    pairs = markers.flatten.data
    out.puts "#{name} markers #{markers.count}"
    shown = 0
    pairs.each do |pair|
      break if shown >= 50
      box = pair.bbox
      out.puts format("%s at %.3f %.3f gap %.3f um", name,
                      (box.left + box.right) * 0.5 * dbu, (box.bottom + box.top) * 0.5 * dbu,
                      pair.distance * dbu)
      shown += 1
    end
  end
  out.puts "done"
end
summary.close
