# check_antennas on a routed database, violators only
read_db $::env(ODB)
check_antennas -report_file $::env(REPORT)
