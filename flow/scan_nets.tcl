# Scan net tracing

# Name the cells that pass a net on unchanged apart from polarity
proc scan_is_repeater {master_name} {
  return [regexp {^(BUF|HB|INV|CKINV)} $master_name]
}

# Find the output and inputs of a cell
proc scan_output_term {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc scan_input_terms {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

# Find what drives a net, looking past repeaters
# The result is {port NAME}, {cell INSTANCE} or {none {}}.
proc scan_source {net {through_gates 0}} {
  for {set step 0} {$net ne "NULL" && $step < 64} {incr step} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        break
      }
    }
    if {$driver eq "NULL"} {
      return {none {}}
    }
    set master_name [[$driver getMaster] getName]
    if {[scan_is_repeater $master_name]} {
      set net [[lindex [scan_input_terms $driver] 0] getNet]
    } elseif {$through_gates && [regexp {^ICG} $master_name]} {
      set net [[$driver findITerm CLK] getNet]
    } else {
      return [list cell $driver]
    }
  }
  return {none {}}
}

# Find the clock port of a flop
proc scan_clock_port {inst} {
  lassign [scan_source [[$inst findITerm CLK] getNet] 1] kind object
  if {$kind eq "port"} {
    return $object
  }
  return ""
}

# Tell flops from other cells
proc scan_is_flop {master_name} {
  return [regexp {^(DFF|SDF)} $master_name]
}

# Find the first stages of synchronizers
# A flop counts as one where its data comes from another clock domain or a reset port, or where its name says so.
proc scan_first_stages {block} {
  set first {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![scan_is_flop $master_name]} {
      continue
    }
    set name [$inst getName]
    if {[regexp {stage1} $name]} {
      dict set first $name 1
      continue
    }
    lassign [scan_source [[$inst findITerm D] getNet]] kind object
    if {$kind eq "port" && [regexp {rst_n} $object]} {
      dict set first $name 1
    } elseif {$kind eq "cell" && [scan_is_flop [[$object getMaster] getName]]} {
      if {[scan_clock_port $object] ne [scan_clock_port $inst]} {
        dict set first $name 1
      }
    }
  }
  return $first
}
