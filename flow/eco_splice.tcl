# ECO_DIR=<folder with placed.odb and routes.txt> ECO_OUT=<database> openroad -exit -no_init flow/eco_splice.tcl
# Writes the scratch session's routing of the changed nets into the patched database, path by path as the DEF
# reader builds a wire, and leaves every other wire as the release routed it.
foreach name {ECO_DIR ECO_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "eco_splice: set $name"
    exit 2
  }
}
read_db $::env(ECO_DIR)/placed.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# nets released for room keep their old wire only until their new one is written
set released {}
if {[info exists ::env(ECO_RELEASED)] && [file exists $::env(ECO_RELEASED)]} {
  set stream [open $::env(ECO_RELEASED)]
  set released [split [string trim [read $stream]]]
  close $stream
}
foreach name $released {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    utl::error FLW 960 "ECO splice: released net $name is not routed in the patched database."
  }
  odb::dbWire_destroy [$net getWire]
}

set encoder [odb::new_dbWireEncoder]
set net ""
set count 0
set stream [open $::env(ECO_DIR)/routes.txt]
foreach line [split [read $stream] \n] {
  if {$line eq ""} {
    continue
  }
  set values [lassign $line op]
  switch -- $op {
    net {
      set net [$block findNet [lindex $values 0]]
      if {$net eq "NULL"} {
        utl::error FLW 965 "ECO splice: no net [lindex $values 0] in the patched database."
      }
      if {[$net getWire] ne "NULL"} {
        utl::error FLW 966 "ECO splice: net [$net getName] is routed already."
      }
      $encoder begin [odb::dbWire_create $net]
    }
    path {
      $encoder newPath [$tech findLayer [lindex $values 0]] ROUTED
    }
    point {
      $encoder addPoint {*}$values
    }
    via {
      set via [$tech findVia [lindex $values 0]]
      if {$via ne "NULL"} {
        $encoder addTechVia $via
      } else {
        set via [$block findVia [lindex $values 0]]
        if {$via eq "NULL"} {
          utl::error FLW 967 "ECO splice: no via [lindex $values 0] in the patched database."
        }
        $encoder addVia $via
      }
    }
    rect {
      $encoder addRect {*}$values
    }
    end {
      $encoder end
      incr count
    }
    default {
      utl::error FLW 968 "ECO splice: cannot read '$line'."
    }
  }
}
close $stream
utl::info FLW 969 "ECO splice: $count nets routed into the patched database."

# Nothing else may be left without wiring.
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    utl::error FLW 970 "ECO splice: net [$net getName] has no wiring."
  }
}
# the changed nets end on new gates, so their antennas are checked again
set antenna_nets [check_antennas -report_file $::env(ECO_DIR)/antenna.rpt]
if {$antenna_nets > 0} {
  utl::error FLW 971 "ECO splice: $antenna_nets nets break an antenna rule, see $::env(ECO_DIR)/antenna.rpt."
}
write_db $::env(ECO_OUT)
