# Spare-cell clusters, made after the first placement

global block dbu rows_at taken site_width
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# First placement
# Cluster sites follow its cell density, so it runs here unless the chains'
# script has run it already.
set unplaced 0
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] in {NONE UNPLACED} } { incr unplaced }
}
if { $unplaced } {
  global_placement -density [place_density_with_lb_addon] \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

# Rows, placed cells and bands for the site choice
set work [file dirname $::env(MRE_SPARE_SITES)]
file mkdir $work
set layout [file join $work layout.txt]
set out [open $layout w]
foreach row [$block getRows] {
  set box [$row getBBox]
  puts $out "row [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER} } { continue }
  set box [$inst getBBox]
  set area [expr { [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
  puts $out "cell [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }] $area"
}
foreach blockage [$block getBlockages] {
  if { [$blockage isSoft] } { continue }
  set box [$blockage getBBox]
  puts $out "blocked [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach { name x0 y0 x1 y1 } $::env(MRE_SPARE_BANDS) {
  puts $out "band $name [expr { round($x0 * $dbu) }] [expr { round($y0 * $dbu) }] [expr { round($x1 * $dbu) }] [expr { round($y1 * $dbu) }]"
}
close $out

puts [exec python3 [file join [file dirname [info script]] spare_sites.py] $layout $::env(MRE_SPARE_SITES) \
  --dbu $dbu --count $::env(MRE_SPARE_COUNT) --reach $::env(MRE_SPARE_REACH) \
  --band-minimum $::env(MRE_SPARE_BAND_MINIMUM)]

# Free sites
# Rows by their lower edge, and what is already fixed in them: taps, the
# root clock gates and each cluster placed so far. Movable cells are
# legalized around the clusters later.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
array set rows_at {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows_at([$box yMin]) [list [$box xMin] [$box xMax] [$row getOrient]]
}
array set taken {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {FIRM LOCKED FIXED} } { continue }
  set box [$inst getBBox]
  lappend taken([$box yMin]) [list [$box xMin] [$box xMax]]
}
foreach blockage [$block getBlockages] {
  if { [$blockage isSoft] } { continue }
  set box [$blockage getBBox]
  foreach y [array names rows_at] {
    if { $y >= [$box yMin] && $y < [$box yMax] } { lappend taken($y) [list [$box xMin] [$box xMax]] }
  }
}

proc is_free { y x0 x1 } {
  global rows_at taken
  set inside 0
  foreach segment $rows_at($y) {
    if { $x0 >= [lindex $segment 0] && $x1 <= [lindex $segment 1] } { set inside 1 }
  }
  if { !$inside } { return 0 }
  if { [info exists taken($y)] } {
    foreach interval $taken($y) {
      if { $x0 < [lindex $interval 1] && $x1 > [lindex $interval 0] } { return 0 }
    }
  }
  return 1
}

proc row_orient { y x } {
  global rows_at
  foreach segment $rows_at($y) {
    if { $x >= [lindex $segment 0] && $x < [lindex $segment 1] } { return [lindex $segment 2] }
  }
}

# Nearest free stretch of the given width: rows by distance from the
# centre, then positions on the site grid outward from it, up to 5.4 um.
proc free_stretch { cx cy width skip } {
  global rows_at site_width dbu
  set levels [lsort -integer [array names rows_at]]
  set order [lsort -integer -index 0 [lmap y $levels { list [expr { abs($y - $cy) }] $y }]]
  set start [expr { (($cx - $width / 2) / $site_width) * $site_width }]
  set limit [expr { round(5.4 * $dbu / $site_width) }]
  foreach entry $order {
    set y [lindex $entry 1]
    if { $y in $skip } { continue }
    for { set step 0 } { $step <= $limit } { incr step } {
      foreach sign {1 -1} {
        set x0 [expr { $start + $sign * $step * $site_width }]
        if { [is_free $y $x0 [expr { $x0 + $width }]] } { return [list $x0 $y] }
      }
    }
  }
  utl::error FLW 951 "no free stretch of [expr { $width / double($dbu) }] um near ([expr { $cx / double($dbu) }], [expr { $cy / double($dbu) }])"
}

# Clusters
# Three rows of cells each: the flops with the fastest gates in the first
# two, the buffer and the wider gates in the third. Each cluster's tie cell
# holds every gate input and flop D pin low. Gates are do-not-touch, so that
# repair leaves them be; the flops are not, because the clock tree builder
# stops on a do-not-touch flop.
set groups {
  {ff0 SDFHx1 inv0 INVx1 nand0 NAND2x1 nor0 NOR2x1 aoi0 AOI22x1 tie TIELOx1}
  {ff1 SDFHx1 inv1 INVx1 nand1 NAND2x1 nor1 NOR2x1 aoi1 AOI22x1}
  {buf BUFx2 oai OAI22x1 three THREE xor XOR2x2}
}
set clock_net [[$block findBTerm clk] getNet]
set enable_net [[$block findBTerm scan_en] getNet]
set sites [open $::env(MRE_SPARE_SITES)]
set centres [split [string trim [read $sites]] "\n"]
close $sites
set cluster 0
set cells 0
foreach centre $centres {
  lassign $centre cx cy
  set prefix [format "spare_%02d" $cluster]
  set low [odb::dbNet_create $block "${prefix}_low"]
  set used_rows {}
  foreach group $groups {
    set masters {}
    set width 0
    foreach { role kind } $group {
      if { $kind eq "THREE" } {
        set role [expr { $cluster % 2 ? "nor3" : "nand3" }]
        set kind [expr { $cluster % 2 ? "NOR3x1" : "NAND3x1" }]
      }
      set master [$db findMaster ${kind}_ASAP7_75t_R]
      lappend masters $role $master
      incr width [$master getWidth]
    }
    lassign [free_stretch $cx $cy $width $used_rows] x y
    lappend used_rows $y
    lappend taken($y) [list $x [expr { $x + $width }]]
    foreach { role master } $masters {
      set inst [odb::dbInst_create $block $master "${prefix}_$role"]
      $inst setOrient [row_orient $y $x]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      incr x [$master getWidth]
      incr cells
      if { $role eq "tie" } {
        [$inst findITerm L] connect $low
        $inst setDoNotTouch 1
        continue
      }
      foreach iterm [$inst getITerms] {
        if { [$iterm getSigType] in {POWER GROUND} } { continue }
        set pin [[$iterm getMTerm] getName]
        if { [string match ff* $role] } {
          switch $pin {
            D { $iterm connect $low }
            SE { $iterm connect $enable_net }
            CLK { $iterm connect $clock_net }
            QN {
              set chain [odb::dbNet_create $block "${prefix}_${role}_QN"]
              $iterm connect $chain
              [$inst findITerm SI] connect $chain
            }
          }
        } elseif { [$iterm isInputSignal] } {
          $iterm connect $low
        }
      }
      if { ![string match ff* $role] } { $inst setDoNotTouch 1 }
    }
  }
  $low setDoNotTouch 1
  incr cluster
}
global_connect
puts "Spares: $cluster clusters, $cells cells"
