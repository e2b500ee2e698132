# ============================================================================
# corner.tcl  New cells at the southwest corner join its region
# ============================================================================

# The detailed placer keeps cells that are not in the southwest corner's
# group out of its region, so a tree or repair buffer created there lands
# hundreds of microns away, in the middle of a clock path. Every cell that
# lies in the region before legalization is added to the group.
proc hold_corner_cells {} {
    set group [[block] findGroup southwest_corner]
    if {$group eq "NULL"} return
    set boxes [[$group getRegion] getBoundaries]
    set added 0
    foreach inst [[block] getInsts] {
        if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} continue
        if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} continue
        lassign [$inst getLocation] x y
        foreach box $boxes {
            if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                $group addInst $inst
                incr added
                break
            }
        }
    }
    puts "cells added to the southwest corner: $added"
}
