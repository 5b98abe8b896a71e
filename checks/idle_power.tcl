# Standard-cell power of the idle and the busy window of the workload, from each window's switching activity

set check_name idle_power
source checks/design.tcl
read_sdc $sdc

foreach window {idle busy} {
    read_saif -scope $::env(CHECK_SAIF_SCOPE) [need_file $out/$window.saif]
    report_activity_annotation > $out/annotation_$window.txt
    report_power -format json > $out/power_$window.json
    report_power > $out/power_$window.txt
}
finish
