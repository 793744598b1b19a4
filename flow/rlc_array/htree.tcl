set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  expr {double($value) / $::dbu}
}

proc box_centre {box} {
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# FREE POINTS
# A buffer may not land on a macro or its keep-out, so each computed point is moved to the nearest
# point of the core that is clear of them, searched in rings of one row.
set core [$block getCoreArea]
set keep_out [expr {$::env(MACRO_HALO) + $::env(HTREE_CLEARANCE)}]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[microns [$box xMin]] - $keep_out}] [expr {[microns [$box yMin]] - $keep_out}] \
      [expr {[microns [$box xMax]] + $keep_out}] [expr {[microns [$box yMax]] + $keep_out}]]
  }
}

proc is_free {x y} {
  set core $::core
  if {$x < [microns [$core xMin]] + 2 || $x > [microns [$core xMax]] - 2 ||
      $y < [microns [$core yMin]] + 1 || $y > [microns [$core yMax]] - 1} {
    return 0
  }
  foreach box $::macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 0
    }
  }
  return 1
}

proc free_point {x y} {
  set step 0.27
  for {set ring 0} {$ring < 400} {incr ring} {
    set best ""
    for {set i -$ring} {$i <= $ring} {incr i} {
      foreach {dx dy} [list $i -$ring $i $ring -$ring $i $ring $i] {
        set px [expr {$x + $dx * $step}]
        set py [expr {$y + $dy * $step}]
        if {[is_free $px $py]} {
          set distance [expr {hypot($px - $x, $py - $y)}]
          if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $px $py]
          }
        }
      }
    }
    if {$best ne ""} {
      return [lrange $best 1 2]
    }
  }
  error "htree: no free point near $x $y"
}

# BUFFERS
# Each buffer is placed at its point and driven from the net given; its output gets a new net.
proc add_buffer {name master point input} {
  lassign [free_point {*}$point] x y
  set cell [[ord::get_db] findMaster $master]
  set inst [odb::dbInst_create $::block $cell $name]
  set width [microns [$cell getWidth]]
  place_inst -name $name -location [list [expr {$x - $width / 2}] $y] -status PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $::block ${name}_clk]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  lappend ::htree_nets [$output getName]
  return $output
}

# POINTS
set port [$block findBTerm clk]
lassign [box_centre [$port getBBox]] port_x port_y
set die [$block getDieArea]
lassign [box_centre $die] centre_x centre_y

set lane_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rlc_lane"} {
    set pin [$inst findITerm clk]
    lassign [box_centre [$pin getBBox]] pin_x pin_y
    set side [expr {$pin_x < $centre_x ? "west" : "east"}]
    dict lappend lane_pins $side [list $inst $pin $pin_x $pin_y]
  }
}

# TRUNK
# The root stands over the port, and its net runs north to the die centre and out to both arms.
set clock_net [$block findNet clk]
set htree_nets {}
set trunk [add_buffer htree_root $::env(HTREE_ROOT_BUFFER) [list $port_x [expr {$port_y + 2}]] $clock_net]

# ARMS AND LANE TAPS
# Each arm buffer stands beside its pair of lanes, midway between their clock pins, and feeds a tap
# buffer just outside each lane's pin, so that the four taps see the same wire.
set lane_taps {}
dict for {side pins} $lane_pins {
  set direction [expr {$side eq "west" ? 1 : -1}]
  set pin_x [lindex $pins 0 2]
  set arm_y [expr {([lindex $pins 0 3] + [lindex $pins 1 3]) / 2.0}]
  set arm_x [expr {$pin_x + $direction * $::env(HTREE_ARM_OFFSET)}]
  set arm [add_buffer htree_arm_$side $::env(HTREE_BUFFER) [list $arm_x $arm_y] $trunk]
  foreach entry $pins {
    lassign $entry inst pin pin_x pin_y
    set tap_x [expr {$pin_x + $direction * $::env(HTREE_TAP_OFFSET)}]
    set tap [add_buffer htree_tap_[$inst getName] $::env(HTREE_TAP_BUFFER) [list $tap_x $pin_y] $arm]
    $pin disconnect
    $pin connect $tap
    lappend lane_taps $pin
  }
}

# SPINE TAP
# The spine's tap stands at the free point nearest the die centre, two buffers behind the trunk like
# the lanes' taps. Every other sink of clk moves below it.
set spine_point [list $centre_x $centre_y]
set spine_feed [add_buffer htree_spine_feed $::env(HTREE_BUFFER) $spine_point $trunk]
set spine_tap [add_buffer htree_spine $::env(HTREE_TAP_BUFFER) $spine_point $spine_feed]
set root_input [[$block findInst htree_root] findITerm A]
foreach iterm [$clock_net getITerms] {
  if {$iterm ne $root_input} {
    $iterm disconnect
    $iterm connect $spine_tap
  }
}

# RULES
# Trunk and branches take double width and spacing and are held to M6 and M7.
create_ndr -name HTREE_DOUBLE -width {M2:M7 *2} -spacing {M2:M7 *2}
foreach name $htree_nets {
  assign_ndr -ndr HTREE_DOUBLE -net $name
}
route_nets_on_layers $htree_nets $::env(HTREE_LAYERS)

# LEGAL PLACES
detailed_placement
foreach inst [$block getInsts] {
  if {[string match htree_* [$inst getName]]} {
    lassign [box_centre [$inst getBBox]] x y
    puts [format "htree: %s %s at %.2f %.2f" [$inst getName] [[$inst getMaster] getName] $x $y]
  }
}
