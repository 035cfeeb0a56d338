# worst slack of each scene, and the paths behind the worst of them
foreach scene [get_scenes] {
  set name [get_name $scene]
  puts [format "slack %-10s setup %7.3f hold %7.3f" $name [worst_slack -max -scene $name] [worst_slack -min -scene $name]]
}
report_tns
report_checks -path_delay max -scenes func_ss -format end -group_path_count 5
report_checks -path_delay min -format end -group_path_count 5
