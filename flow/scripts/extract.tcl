# Routed parasitics as sign-off extracts them: the kit's OpenRCX rules at nominal, once, and
# the capacitance scaled per corner through the SPEF's unit (slow 1.12, fast 0.88).
# set_layer_rc -via writes its value into the database's cut layers, which the extractor
# reads, so the cut resistances are set again here before every extraction. extract_parasitics
# by itself leaves the timer without parasitics, so the SPEFs are read back.

proc scale_spef {from to scale} {
  set source [open $from]
  set target [open $to w]
  while {[gets $source line] >= 0} {
    if {[string match {\*C_UNIT *} $line]} {
      puts $target "*C_UNIT $scale PF"
      break
    }
    puts $target $line
  }
  fcopy $source $target
  close $source
  close $target
}

proc extract_like_signoff {folder} {
  set tech [ord::get_db_tech]
  foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [$tech findLayer $layer] setResistance $ohms
  }

  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

  file mkdir $folder
  write_spef $folder/typical.spef
  scale_spef $folder/typical.spef $folder/slow.spef 1.12
  scale_spef $folder/typical.spef $folder/fast.spef 0.88

  # a session without corners holds the slow libraries only
  if {[sta::find_scene slow] eq "NULL"} {
    read_spef $folder/slow.spef
  } else {
    read_spef -corner slow $folder/slow.spef
    read_spef -corner fast $folder/fast.spef
  }
}

# A copy of a SPEF without the parasitics of the named nets, which then keep the estimates
# that they have when it is read; returns the number of nets that it keeps. Every named net
# must be in the SPEF. Names are compared without their escapes.
proc filter_spef {from to names} {
  set dropped_names [dict create]
  foreach name $names {
    dict set dropped_names [string map {\\ {}} $name] 1
  }
  set dropped [dict create]
  set source [open $from]
  set target [open $to w]
  set section header
  set skip 0
  set kept 0
  while {[gets $source line] >= 0} {
    if {$section ne "nets" && [string match {\*D_NET *} $line]} {
      set section nets
    }
    switch $section {
      header {
        if {$line eq "*NAME_MAP"} {
          set section map
        }
      }
      map {
        if {[regexp {^(\*[0-9]+) (\S+)$} $line -> index name]
            && [dict exists $dropped_names [string map {\\ {}} $name]]} {
          dict set dropped $index 1
        }
      }
      nets {
        if {[regexp {^\*D_NET (\S+) } $line -> index]} {
          set skip [dict exists $dropped $index]
          if {!$skip} {
            incr kept
          }
        }
        if {$skip} {
          if {$line eq "*END"} {
            set skip 0
          }
          continue
        }
      }
    }
    puts $target $line
  }
  close $source
  close $target
  if {[dict size $dropped] != [dict size $dropped_names]} {
    error "filter_spef: [dict size $dropped_names] nets named, [dict size $dropped] found in $from"
  }
  return $kept
}
