source [file join [file dirname [file normalize [info script]]] settings.tcl]

set out_dir $::env(BUILD)/handoff
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# routed layout on the platform's views, whose cut layers keep the technology LEF's resistances
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
foreach lef [glob -nocomplain $platform/lef/bondpad_*.lef] {
  read_lef $lef
}
foreach master $sram_masters {
  if {[file exists $platform/lef/$master.lef]} {
    read_lef $platform/lef/$master.lef
  } else {
    read_lef $kit/sg13g2_sram/lef/$master.lef
  }
}
read_def $::env(BUILD)/final/$design_top.def

# nominal extraction with the platform's rules
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/${design_top}_nom.spef

# The max and min sets scale every capacitance by 12% in the unit line and keep the resistances,
# which is how the sign-off derives its slow and fast corners from the same rules.
foreach {set scale} {max 1.12 min 0.88} {
  set source [open $out_dir/${design_top}_nom.spef]
  set target [open $out_dir/${design_top}_$set.spef w]
  set scaled 0
  while {!$scaled && [gets $source line] >= 0} {
    if {[regexp {^\*C_UNIT 1 PF$} $line]} {
      set line "*C_UNIT $scale PF"
      set scaled 1
    }
    puts $target $line
  }
  fcopy $source $target
  close $source
  close $target
  if {!$scaled} {
    error "no *C_UNIT 1 PF line in ${design_top}_nom.spef"
  }
}
