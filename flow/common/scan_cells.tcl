# scan flop of the same drive and threshold as a plain flop, or empty
proc scan_twin {master_name} {
  if {[regsub {^DFFHQN(x[0-9]+)_} $master_name {SDFH\1_} twin]} {
    return $twin
  }
  if {[regsub {^DFFLQN(x[0-9]+)_} $master_name {SDFL\1_} twin]} {
    return $twin
  }
  return ""
}

# buffers of the kit, hold buffers among them, which repair also uses
proc is_buffer {inst} {
  return [regexp {^(BUF|HB)[0-9x]} [[$inst getMaster] getName]]
}

# the output that drives a net, and the one input of a buffer
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return ""
}
