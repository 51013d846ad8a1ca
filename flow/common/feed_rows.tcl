# FEED RULE ROWS

# Each row piece is shortened at both ends to the site just beyond a strap
# pair of the core grid (VSS at the offset, VDD one width and spacing east of
# it), so that both rails of every row end on a via stack of their own net
# and no rail runs past its last feed. A piece that holds no whole pair is
# removed. The straps' centres count from the core's west edge, as the grid
# places them. Returns the sites removed.
proc trim_rows_to_straps {offset pitch width spacing} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set core_left [[$block getCoreArea] xMin]
  set first_edge [expr {round(($offset - $width / 2) * $units)}]
  set last_edge [expr {round(($offset + $width + $spacing + $width / 2) * $units)}]
  set step [expr {round($pitch * $units)}]
  set removed 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set site [$row getSpacing]
    set start [$box xMin]
    set end [$box xMax]

    # First pair whose west edge lies a site or more inside the piece, and
    # the last whose east edge does
    set pair [expr {int(ceil(double($start + $site - $core_left - $first_edge) / $step))}]
    set west [expr {$core_left + $first_edge + $pair * $step - $site}]
    set pair [expr {int(floor(double($end - $site - $core_left - $last_edge) / $step))}]
    set east [expr {$core_left + $last_edge + $pair * $step + $site}]
    set new_start [expr {$start + (($west - $start) / $site) * $site}]
    set new_end [expr {$start + (($east - $start + $site - 1) / $site) * $site}]
    set sites [expr {($new_end - $new_start) / $site}]

    set name [$row getName]
    set y [$box yMin]
    set orient [$row getOrient]
    set row_site [$row getSite]
    set old_sites [expr {($end - $start) / $site}]
    odb::dbRow_destroy $row
    if {$sites > 0 && $new_end - $new_start >= $last_edge - $first_edge} {
      odb::dbRow_create $block $name $row_site $new_start $y $orient HORIZONTAL $sites $site
      incr removed [expr {$old_sites - $sites}]
    } else {
      incr removed $old_sites
    }
  }
  return $removed
}

# The offset that centres the strap pairs in the core, so that the rows lose
# as little at the core's west and east edges as the pitch allows.
proc centred_strap_offset {pitch width spacing} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_width [expr {double([$core xMax] - [$core xMin]) / $units}]
  set pair [expr {2 * $width + $spacing}]
  set site [expr {double([[lindex [$block getRows] 0] getSpacing]) / $units}]
  set pitches [expr {floor(($core_width - $pair - 4 * $site) / $pitch)}]
  set margin [expr {($core_width - $pair - $pitches * $pitch) / 2}]
  return [format %.3f [expr {$margin + $width / 2}]]
}
