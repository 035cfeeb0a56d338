# setup at the slow corner in functional use, hold at both corners in every
# mode, so that shift paths with scan_en held high get hold repair too
set mode_sdcs [dict create func $::env(SDC) shift $::env(SHIFT_SDC) capture $::env(CAPTURE_SDC)]
dict for {mode sdc} $mode_sdcs {
  read_sdc -mode $mode $sdc
  define_scene ${mode}_ss -mode $mode -liberty $slow_libs
  define_scene ${mode}_ff -mode $mode -liberty $fast_libs
}
