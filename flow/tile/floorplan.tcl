# OUTLINE
# The tile is a 2:1 rectangle, long side north, sized for 68% utilization of the final
# routed cell area. Scan flops, port buffers, the clock tree, repair and hold buffers add to
# the synthesized cell area: the plan assumed 16% (8 to 24% in this kit), and the first tile
# through its clock tree and hold repair measured 21%. With 3% kept for repair after routing,
#   core area = synthesized area x 1.24 / 0.68 = synthesized area x 1.82.
# At the planned 32,000 cells (3,700 um2) that would be 6,750 um2, about 116 x 58 um. The tile
# RTL of 16 columns synthesizes to about 2,360 um2, which gives 95.04 x 47.52 um.
# The die adds a margin of two rows around the core, and its height is rounded to the nearest
# multiple of four rows (1.08 um), which keeps the width a multiple of the M5 pitch and the site.
set block [ord::get_db_block]
set synthesized 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set synthesized [expr {$synthesized + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set growth $::env(TILE_GROWTH)
set utilization $::env(TILE_UTILIZATION)
set margin $::env(TILE_MARGIN)
set core_target [expr {$synthesized * $growth / $utilization}]

# Core (2h - 2m)(h - 2m) = target, solved for the die height h.
set b [expr {-6.0 * $margin}]
set c [expr {4.0 * $margin * $margin - $core_target}]
set height [expr {(-$b + sqrt($b * $b - 8.0 * $c)) / 4.0}]
set step 1.08
set height [expr {round($height / $step) * $step}]
set width [expr {2.0 * $height}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
set core_area [expr {($width - 2 * $margin) * ($height - 2 * $margin)}]

set report [open $::env(REPORTS_DIR)/outline.txt w]
puts $report [format "synthesized_area_um2 %.1f" $synthesized]
puts $report [format "core_target_um2 %.1f" $core_target]
puts $report [format "die_um %.3f x %.3f" $width $height]
puts $report [format "core_area_um2 %.1f" $core_area]
puts $report [format "initial_utilization %.3f" [expr {$synthesized / $core_area}]]
puts $report [format "planned_final_utilization %.3f" [expr {$synthesized * $growth / $core_area}]]
close $report
puts "Tile outline $::env(DIE_AREA), core $::env(CORE_AREA), synthesized area [format %.1f $synthesized] um2"
