# Kit libraries of one corner for an OpenSTA session

# LVT and SLVT cells, the RVT port driver and the SRAMs' typical views.
# The kit's clock gates put a condition on ENA and SE on their falling CLK
# to GCLK arc. Once shift mode holds SE at 1, the timer takes the condition
# as met and disables the unconditional arc, which also carries the rising
# edge, so every gated register would launch and capture nothing. We read
# copies of the sequential libraries without that condition, written into
# scratch_dir.
proc read_kit_libraries {platform_dir corner scratch_dir} {
  file mkdir $scratch_dir
  foreach vt {L SL} {
    foreach group [list INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz \
                     AO_${vt}VT_${corner}_nldm_211120.lib.gz OA_${vt}VT_${corner}_nldm_211120.lib.gz] {
      read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_$group
    }
    set library asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
    set file [open $platform_dir/lib/NLDM/$library]
    set text [read $file]
    close $file
    if {![regsub -all {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]} {
      error "$library: no clock gate arc with a condition on ENA and SE"
    }
    set file [open [file join $scratch_dir $library] w]
    puts -nonewline $file $text
    close $file
    read_liberty [file join $scratch_dir $library]
  }
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib.gz
  foreach ram {fakeram7_256x32 fakeram_256x64 fakeram_256x128} {
    read_liberty $platform_dir/lib/NLDM/$ram.lib
  }
}
