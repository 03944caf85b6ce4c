# rows stop short of the macros' pin edges
cut_rows -halo_width_x 4.8 -halo_width_y 7.56

# no rows in the keep-out
set block [ord::get_db_block]
lassign [lmap value $::env(KEEPOUT_AREA) { ord::microns_to_dbu $value }] keepout_x1 keepout_y1 keepout_x2 keepout_y2
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $keepout_y2 || [$box yMax] <= $keepout_y1} continue
  if {[$box xMin] >= $keepout_x2 || [$box xMax] <= $keepout_x1} continue
  set site [$row getSite]
  set site_width [$site getWidth]
  set name [$row getName]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  set sites [expr {($keepout_x1 - [lindex $origin 0]) / $site_width}]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites $site_width
  }
}
