# =============================================================================
# slice_place.tcl  Datapath registers in bit-ordered slices
# =============================================================================

source [file join [file dirname [info script]] floorplan_plan.tcl]
source [file join [file dirname [info script]] spare_plan.tcl]

# The flow sources this file inside a procedure, so the state that the
# procedures below share is global.
global block dbu core_x0 core_y0 site_width row_height words sites site_names occupied taken spare_plan

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set site       [[lindex [$block getRows] 0] getSite]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set macros [::chn_floorplan::find_macros]
lassign [::chn_floorplan::core_box] core_x0 core_y0 core_x1 core_y1
set halo $::chn_floorplan::halo

# -----------------------------------------------------------------------------
# Registers by word
# -----------------------------------------------------------------------------
# A register's word is its name without the bit index and the synthesis
# suffix, and its base is the word without any index.
set words {}
foreach inst [$block getInsts] {
  if {[$inst findITerm CLK] eq "NULL" || [$inst findITerm GCLK] ne "NULL"} continue
  set name [string map {\\ ""} [$inst getName]]
  regsub {\$.*$} $name "" name
  if {![regexp {^(.*)\[(\d+)\]$} $name -> word bit]} continue
  dict lappend words $word [list $bit $inst]
}

proc chn_word_index {word} {
  set indices [regexp -all -inline {\[(\d+)\]} $word]
  expr {[llength $indices] ? [lindex $indices 1] : 0}
}

proc chn_word_base {word} {
  regsub -all {\[\d+\]} $word ""
}

# -----------------------------------------------------------------------------
# Slice plan
# -----------------------------------------------------------------------------
# Units follow the data flow from west to east, each over a share of the
# core width, and their tiers are stacked from south to north about the
# middle of the band between the macro rows. A tier gives its height in
# bits, how its columns stand in it (bottom or centre), its rows per bit
# and a list of stages. A stage lists {base first last}: the words whose
# base matches the expression and whose first index lies in first..last
# (every index when left out), by index and then by name. Each stage opens
# a column, which takes whole words up to the tier's height (a wider word
# stands alone), bit 0 at the bottom. In a tier whose columns stand at the
# bottom, equal bits share a row. With two rows per bit, neighbouring
# columns take the even and the odd rows, so they may stand closer than a
# register is wide, and each row carries the wires of half as many
# registers. The columns of a tier are spread evenly over the unit's share.
# Registers that RTL changes add under other names are placed freely
# around the slices.
set tier_gap 12

proc chn_count_words {pattern} {
  global words
  llength [lmap word [dict keys $words] {
    expr {[regexp "^$pattern\$" [chn_word_base $word]] ? $word : [continue]}
  }]
}

# Polyphase filter: the input words, then for each tap its eight delay
# stages with its coefficient, its products and the quadrature delay
# stages, the half sums after taps 3 and 7, and the branch sum. The delay
# line only shifts, so its words are stacked. Tap k selects among h[8k] to
# h[8k+7], which COEF words 4k to 4k+3 hold, so the coefficient registers
# stand in a tier of their own above the taps, one word a column in order.
# Left to the placer, they sat above the FFT, and their 1,024 wires to the
# taps overflowed the horizontal tracks there.
set polyphase [list [list [list {u_polyphase\.in_[iq]}]]]
for {set tap 0} {$tap < 8} {incr tap} {
  set first [expr {8 * $tap}]
  set last  [expr {8 * $tap + 7}]
  lappend polyphase [list [list {u_polyphase\.delay_i} $first $last] [list {u_polyphase\.tap_coef} $tap $tap]]
  lappend polyphase [list [list {u_polyphase\.product_[iq]} $tap $tap]]
  lappend polyphase [list [list {u_polyphase\.delay_q} $first $last]]
  if {$tap % 4 == 3} {
    set half [expr {$tap / 4}]
    lappend polyphase [list [list {u_polyphase\.half_[iq]} $half $half]]
  }
}
lappend polyphase [list [list {u_polyphase\.br_[iq]}]]

set coefficients {}
for {set word 0} {$word < [chn_count_words {u_regs\.coef_word}]} {incr word} {
  lappend coefficients [list [list {u_regs\.coef_word} $word $word]]
}

# FFT: each word a column in data-flow order, I and Q side by side. The
# butterflies, the 4-point parts, the split and the rotation work on whole
# words bit by bit, so the words share bit rows, at two rows a bit because
# one row a bit overflowed the horizontal tracks over them.
set fft {}
foreach base {pair_sum pair_diff (hold|spare) part_(even|odd) split_(even|twiddle)
              rotate_(even|product) (bin|sb)} {
  lappend fft [list [list "u_fft\\.${base}_\[iq\]"]]
}
set fft [list [list 49 bottom 2 $fft]]

# Compressor datapath: each tap's sample and coefficient words, the sums of
# each pair of taps after it, the first tree stage between the two pairs of
# its group, and the second stage, the scaling and the output words in the
# middle of the strip. The words of a tap or a tree stage are stacked, so
# that the registers and the logic beside them fill most of the band's
# height. Each in a column of its own, they pulled the logic into a stripe
# through the middle at over 90% of its area, and the routes overflowed
# there. The second stage gathers every group, so its I and Q words take a
# column each to spread the wires that arrive there.
set datapath {u_compressor\.u_datapath}
set taps   [chn_count_words "$datapath\\.line_i"]
set groups [chn_count_words "$datapath\\.stage1_sum_i"]
set middle_group [expr {($groups - 1) / 2}]
set compressor {}
for {set tap 0} {$tap < $taps} {incr tap} {
  lappend compressor [list [list "$datapath\\.line_\[iq\]" $tap $tap] \
                           [list "$datapath\\.coef_(active|shadow)" $tap $tap]]
  if {$tap % 2 == 0} continue
  set pair [expr {$tap / 2}]
  lappend compressor [list [list "$datapath\\.pair_(sum|carry)_i" $pair $pair] \
                           [list "$datapath\\.pair_(sum|carry)_q" $pair $pair]]
  if {$pair % 2 == 1} continue
  set group [expr {$pair / 2}]
  lappend compressor [list [list "$datapath\\.stage1_(sum|carry)_i" $group $group] \
                           [list "$datapath\\.stage1_(sum|carry)_q" $group $group]]
  if {$group == $middle_group} {
    lappend compressor [list [list "$datapath\\.stage2_(sum|carry)_i"]]
    lappend compressor [list [list "$datapath\\.stage2_(sum|carry)_q"]]
    lappend compressor [list [list "$datapath\\.stage3_quotient_\[iq\]"] [list "$datapath\\.cq_\[iq\]"]]
  }
}

# The FFT's share reaches 0.02 of the core width further east than before
# the spare clusters, which gives back two of the three spare column slots
# that cross it. With the old share its columns stood 20% closer, and the
# vertical tracks over the bottom of the tier overflowed.
set plan [list \
  polyphase  0.005 0.205 [list [list 128 centre 1 $polyphase] [list 32 bottom 1 $coefficients]] \
  fft        0.205 0.375 $fft \
  compressor 0.375 0.845 [list [list 128 centre 1 $compressor]]]

# -----------------------------------------------------------------------------
# Band between the macro rows
# -----------------------------------------------------------------------------
proc chn_box {inst} {
  global dbu
  set box [$inst getBBox]
  list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
       [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]
}

set band_bottom $core_y0
foreach role $::chn_floorplan::south_row {
  set band_bottom [expr {max($band_bottom, [lindex [chn_box [dict get $macros $role]] 3] + $halo)}]
}
set band_top $core_y1
foreach role $::chn_floorplan::north_row {
  set band_top [expr {min($band_top, [lindex [chn_box [dict get $macros $role]] 1] - $halo)}]
}
set band_rows [expr {int(floor(($band_top - $band_bottom) / $row_height))}]

# -----------------------------------------------------------------------------
# Spare cluster grid
# -----------------------------------------------------------------------------
# The spare clusters' grid is fixed before the slices, because the slices
# of the polyphase filter, its coefficients and the FFT stand closer than a
# spare flip-flop is wide. Those tiers leave a column slot at each spare
# column that crosses them, and the clusters there take the slot. The
# compressor's columns stand about 47 um apart, so there a column that
# would cross a slot moves aside into its gap instead. A cluster moved into
# the nearest gap stood up to 15 um off its grid point, and cells between
# two such clusters were then more than 100 um from both, while slots made
# the same way as in the other tiers packed the compressor's columns 9 um
# closer and overflowed its routes.
::chn_spare::measure
set spare_plan [::chn_spare::plan]
set slot_units {polyphase fft}
set gap_units  {compressor}

# -----------------------------------------------------------------------------
# Sites
# -----------------------------------------------------------------------------
# Sites snap to the placement grid. Every register is checked against the
# others, so that no two scripted sites overlap.
set sites {}
set site_names {}
set occupied {}

proc chn_fits {x row width} {
  global occupied
  foreach span [expr {[dict exists $occupied $row] ? [dict get $occupied $row] : {}}] {
    lassign $span other_x0 other_x1
    if {$x < $other_x1 && $x + $width > $other_x0} {
      return 0
    }
  }
  return 1
}

proc chn_site {inst x y group} {
  global core_x0 core_y0 site_width row_height dbu block sites site_names occupied
  set column [expr {int(round(($x - $core_x0) / $site_width))}]
  set row    [expr {int(round(($y - $core_y0) / $row_height))}]
  set x [expr {$core_x0 + $column * $site_width}]
  set y [expr {$core_y0 + $row * $row_height}]
  set width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
  if {[dict exists $site_names [$inst getName]]} {
    utl::error FLW 939 "[$inst getName] has two slice sites."
  }
  dict set site_names [$inst getName] 1

  if {![chn_fits $x $row $width]} {
    utl::error FLW 942 "The slice site of [$inst getName] overlaps another."
  }
  dict lappend occupied $row [list $x [expr {$x + $width}] [$inst getName]]

  set found 0
  foreach candidate [$block getRows] {
    set box [$candidate getBBox]
    if {abs([$box yMin] - round($y * $dbu)) < 1
        && [$box xMin] <= round($x * $dbu) && [$box xMax] >= round(($x + $width) * $dbu)} {
      $inst setOrient [$candidate getOrient]
      set found 1
      break
    }
  }
  if {!$found} {
    utl::error FLW 944 [format "No row holds [$inst getName] at %.2f %.2f." $x $y]
  }
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  lappend sites [list [$inst getName] $x $y [$inst getOrient] $group]
}

# -----------------------------------------------------------------------------
# Datapath slices
# -----------------------------------------------------------------------------
# Words into columns
proc chn_columns {stages max_bits empty_name} {
  global words taken
  upvar $empty_name empty
  set columns {}
  foreach stage $stages {
    set column {}
    set bits 0
    foreach element $stage {
      lassign $element pattern first last
      set found {}
      dict for {word members} $words {
        if {![regexp "^$pattern\$" [chn_word_base $word]]} continue
        set index [chn_word_index $word]
        if {$first ne "" && ($index < $first || $index > $last)} continue
        lappend found [list $word $index]
      }
      if {![llength $found]} {
        lappend empty $element
        continue
      }
      foreach entry [lsort -integer -index 1 [lsort -dictionary -index 0 $found]] {
        set word [lindex $entry 0]
        if {[dict exists $taken $word]} {
          utl::error FLW 945 "$word is matched by two slices of the plan."
        }
        dict set taken $word 1
        set count [llength [dict get $words $word]]
        if {$bits + $count > $max_bits && $bits > 0} {
          lappend columns [list $bits $column]
          set column {}
          set bits 0
        }
        lappend column $word
        incr bits $count
      }
    }
    if {[llength $column]} {
      lappend columns [list $bits $column]
    }
  }
  return $columns
}

set band_width [expr {$core_x1 - $core_x0}]
set middle_row [expr {int(floor((($band_bottom + $band_top) / 2.0 - $core_y0) / $row_height))}]
set taken {}

foreach {unit west east tiers} $plan {
  set empty {}
  set layout {}
  set height 0
  foreach tier $tiers {
    lassign $tier max_bits align pitch stages
    set columns [chn_columns $stages $max_bits empty]
    if {![llength $columns]} continue
    set bits [tcl::mathfunc::max {*}[lmap column $columns {lindex $column 0}]]
    lappend layout [list $bits $align $pitch $columns]
    incr height [expr {$bits * $pitch + ($height ? $tier_gap : 0)}]
  }
  foreach element $empty {
    utl::warn FLW 946 "Slice $element of $unit matches no register."
  }
  if {![llength $layout]} {
    utl::error FLW 940 "No register of $unit matches its slice plan."
  }
  if {$height > $band_rows} {
    utl::error FLW 943 "The slices of $unit take $height rows, more than the band's $band_rows."
  }

  set unit_x0 [expr {$core_x0 + $west * $band_width}]
  set tier_row [expr {$middle_row - $height / 2}]
  set placed 0
  set count 0
  # Columns from the west to the east end of the unit's share
  foreach tier $layout {
    lassign $tier bits align pitch columns
    set width 0.0
    foreach column $columns {
      foreach word [lindex $column 1] {
        foreach member [dict get $words $word] {
          set width [expr {max($width, double([[[lindex $member 1] getMaster] getWidth]) / $dbu)}]
        }
      }
    }
    set span [expr {($east - $west) * $band_width - $width}]

    # Column starts that would put a register into a spare slot are left
    # out, and the columns are spread evenly over the starts that remain.
    set blocked {}
    set slots {}
    if {$unit in $slot_units || $unit in $gap_units} {
      set tier_y0 [expr {$core_y0 + $tier_row * $row_height}]
      set tier_y1 [expr {$tier_y0 + $bits * $pitch * $row_height}]
      set reach [expr {$::chn_spare::height / 2.0 + $::chn_spare::max_shift}]
      foreach cluster $spare_plan {
        lassign $cluster name region grid_x grid_y
        if {$region ne "band" || $grid_y + $reach < $tier_y0 || $grid_y - $reach > $tier_y1} continue
        set slot_x0 [expr {$grid_x - $::chn_spare::slot_width / 2.0}]
        set slot_x1 [expr {$grid_x + $::chn_spare::slot_width / 2.0}]
        if {$unit in $gap_units} {
          lappend slots [list $slot_x0 $slot_x1]
          continue
        }
        set low  [expr {max($unit_x0, $slot_x0 - $width)}]
        set high [expr {min($unit_x0 + $span, $slot_x1)}]
        if {$high > $low} {
          lappend blocked [list $low $high]
        }
      }
    }
    set merged {}
    foreach interval [lsort -real -index 0 $blocked] {
      lassign $interval low high
      if {[llength $merged] && $low <= [lindex $merged end 1]} {
        lset merged end 1 [expr {max($high, [lindex $merged end 1])}]
      } else {
        lappend merged $interval
      }
    }
    set blocked $merged
    set free $span
    foreach interval $blocked {
      set free [expr {$free - ([lindex $interval 1] - [lindex $interval 0])}]
    }
    set column_pitch [expr {[llength $columns] > 1 ? $free / ([llength $columns] - 1) : 0.0}]
    set previous_end -1e9
    set index 0
    foreach column $columns {
      set x [expr {$unit_x0 + ([llength $columns] > 1 ? $index * $column_pitch : $free / 2.0)}]
      foreach interval $blocked {
        lassign $interval low high
        if {$x > $low + 1e-6} {
          set x [expr {$x + $high - $low}]
        }
      }

      # A column that crosses a slot moves to the nearer side of it, or to
      # the far side where the nearer would meet the column before.
      foreach slot $slots {
        lassign $slot slot_x0 slot_x1
        if {$x >= $slot_x1 || $x + $width <= $slot_x0} continue
        set west [expr {$slot_x0 - $width - 0.48}]
        set east [expr {$slot_x1 + 0.48}]
        if {($x - $west <= $east - $x && $west >= $previous_end) || $east + $width > $unit_x0 + $span + $width} {
          set x $west
        } else {
          set x $east
        }
      }
      set previous_end [expr {$x + $width}]
      set row [expr {$tier_row + $index % $pitch
                     + ($align eq "centre" ? ($bits - [lindex $column 0]) / 2 * $pitch : 0)}]
      foreach word [lindex $column 1] {
        foreach member [lsort -integer -index 0 [dict get $words $word]] {
          lassign $member bit inst
          chn_site $inst $x [expr {$core_y0 + $row * $row_height}] $unit
          incr row $pitch
          incr placed
        }
      }
      incr index
    }
    incr count [llength $columns]
    set tier_row [expr {$tier_row + $bits * $pitch + $tier_gap}]
  }
  utl::info FLW 941 "Slices of $unit: $placed registers in $count columns and [llength $layout] tiers."
}

# -----------------------------------------------------------------------------
# SRAM capture registers
# -----------------------------------------------------------------------------
# Every SRAM output that drives the D pin of a flip-flop alone is a read
# capture. The flip-flop is placed in the first row outside the halo, centred
# under its output pin, so that the read path is a straight wire through the
# halo. Where the pins stand closer than a flip-flop is wide, every other
# flip-flop moves one row further out.
set captured 0
dict for {role macro} $macros {
  lassign [chn_box $macro] macro_x0 macro_y0 macro_x1 macro_y1
  set captures {}
  foreach iterm [$macro getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set loads {}
    foreach other [[$iterm getNet] getITerms] {
      if {$other ne $iterm} {
        lappend loads $other
      }
    }
    if {[llength $loads] != 1 || [[lindex $loads 0] getMTerm] eq "NULL"
        || [[[lindex $loads 0] getMTerm] getName] ne "D"} continue
    set flop [[lindex $loads 0] getInst]
    if {[$flop findITerm CLK] eq "NULL"} continue
    set pin [$iterm getBBox]
    lappend captures [list $flop [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}] \
                                 [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $dbu}]]
  }
  if {![llength $captures]} {
    utl::error FLW 947 "[$macro getName] has no capture register at its outputs."
  }

  foreach capture [lsort -real -index 1 $captures] {
    lassign $capture flop pin_x pin_y
    set width [expr {double([[$flop getMaster] getWidth]) / $dbu}]
    set x [expr {$core_x0 + round(($pin_x - $width / 2.0 - $core_x0) / $site_width) * $site_width}]
    if {$pin_y < ($macro_y0 + $macro_y1) / 2.0} {
      set row  [expr {int(floor(($macro_y0 - $halo - $core_y0) / $row_height)) - 1}]
      set step -1
    } else {
      set row  [expr {int(ceil(($macro_y1 + $halo - $core_y0) / $row_height))}]
      set step 1
    }
    while {![chn_fits $x $row $width]} {
      incr row $step
    }
    chn_site $flop $x [expr {$core_y0 + $row * $row_height}] "capture_$role"
  }
  incr captured [llength $captures]
}
utl::info FLW 948 "Placed $captured SRAM capture registers beside their output pins."

# -----------------------------------------------------------------------------
# Spare clusters
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] spare_cells.tcl]

# -----------------------------------------------------------------------------
# Site list
# -----------------------------------------------------------------------------
# Later stages and checks hold every register to its site.
set report [open $::env(REPORTS_DIR)/slice_sites.txt w]
puts $report [format "%-70s %10s %10s %-6s %s" instance x_um y_um orient group]
foreach entry $sites {
  lassign $entry name x y orient group
  puts $report [format "%-70s %10.3f %10.3f %-6s %s" $name $x $y $orient $group]
}
close $report
utl::info FLW 949 "Wrote [llength $sites] slice sites."
