# check_antennas on a written database (SPEC_DB), report into SPEC_REPORT
read_db $::env(SPEC_DB)
check_antennas -report_file $::env(SPEC_REPORT)
