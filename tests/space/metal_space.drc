# ============================================================================
# metal_space.drc  Minimum metal spacing over the whole die, every edge
# ============================================================================
# KLayout DRC script, run by tests/space/run.sh:
#   klayout -b -r tests/space/metal_space.drc -rd gds=FILE -rd report=FILE
#           [-rd top=CELL] [-rd threads=N]
#
# Each routing metal is checked against the smallest spacing that the ASAP7
# design rule manual allows on it (its rule S.1): M1 to M3 18 nm, M4 and M5
# 24 nm, M6 and M7 32 nm, M8 and M9 40 nm. Every pair of edges closer than
# that fails, between two shapes or within one, measured in all directions
# (Euclidean), whatever the edges' lengths. The larger spacings that the
# manual asks of short edges and line ends are not checked here.
#
# Drawn metal, pin shapes (datatype 251) and the flow's pin datatype 16 are
# merged, since they are one conductor. The die is read whole, in
# hierarchical mode, and the markers are written in the top cell's frame, one
# for each placed copy of a cell.
# ============================================================================

gds = $gds or raise("metal_space.drc: no gds given (-rd gds=FILE)")
out = $report or raise("metal_space.drc: no report given (-rd report=FILE)")
File.file?(gds) or raise("metal_space.drc: no such file #{gds}")

if $top && !$top.empty?
  source(gds, $top)
else
  source(gds)
end
report("Minimum metal spacing, whole die", out)

deep
threads(($threads || "4").to_i)
verbose(false)

RULES = [
  ["M1", 19, 18], ["M2", 20, 18], ["M3", 30, 18],
  ["M4", 40, 24], ["M5", 50, 24],
  ["M6", 60, 32], ["M7", 70, 32],
  ["M8", 80, 40], ["M9", 90, 40],
]

RULES.each do |name, layer, space|
  metal = input(layer, 0) + input(layer, 251) + input(layer, 16)
  # Every layout of the project has cells and wires on M1 to M3: none there
  # means a wrong layer map or top cell, never a clean layout
  if layer <= 30 && metal.is_empty?
    raise("metal_space.drc: no #{name} shapes in #{gds}")
  end
  metal.space(space.nm, euclidian).flatten.output(
    "#{name}.S.1",
    "#{name}.S.1: two #{name} edges closer than #{space} nm, any edge length")
end
