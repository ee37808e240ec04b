# release 2.0: the 1.1 GHz grade with the function of release 1.4 in a compact outline
# every figure below that release 1.2 fixed for its own outline is derived here again
# (doc/plan.rst, "Release 2.0: compact outline")
source flow/grade_1100.tcl

set thread_count 8

# outline: the largest die on the site and row grids within the area bound, 1.4 times as
# tall as wide; the core keeps release 1.2's margin of 40 sites and 8 rows
set die_area_max 20750.0
set outline_aspect 1.4
set site_width 0.054
set row_height 0.27
set core_margin 2.16
set die_width [expr {floor(sqrt($die_area_max / $outline_aspect) / $site_width) * $site_width}]
set die_rows [expr {int(floor($die_area_max / $die_width / $row_height))}]
set die_height [expr {$die_rows * $row_height}]
if {abs($die_height / $die_width - $outline_aspect) > 0.01} {
  error "outline [format %.3f $die_width] x [format %.3f $die_height] um is not $outline_aspect times as tall as wide"
}
# the core holds whole pairs of rows, so its top rail is that of its bottom; an odd row goes to the margin
set core_rows [expr {int(round(($die_height - 2 * $core_margin) / $row_height))}]
set core_rows [expr {$core_rows - $core_rows % 2}]
set die_area [list 0 0 [format %.3f $die_width] [format %.3f $die_height]]
set core_area [list $core_margin $core_margin [format %.3f [expr {$die_width - $core_margin}]] \
  [format %.3f [expr {$core_margin + $core_rows * $row_height}]]]
# starting utilization of the release 1.4 netlist with its scan twins on this core (plan)
set core_utilization 0.58
unset die_width die_height die_rows core_rows

# lane buffers: four rows of four fill the core's height, 7.9 um apart
set lane_row_gap_min 6.0
# global placement target density over the free sites, with room for repair (plan)
set place_density 0.72

# the scan enable tree, constant in both modes' constraints, is repaired for slew by the eco
# stage; the flow's timer left a BUFx2 of it driving 12 buffers at up to 369 ps at SS
set eco_free_ports {scan_en 0}
