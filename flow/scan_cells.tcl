# Scan twin of each flop master: DFFHQNx<n> takes SDFHx<n>, DFFLQNx<n> takes SDFLx<n>, both with QN only
proc scan_twin {master_name} {
  if {[regexp {^DFF([HL])QNx([1-4])_ASAP7_75t_(\w+)$} $master_name -> edge drive vt]} {
    return SDF${edge}x${drive}_ASAP7_75t_$vt
  }
  return ""
}
