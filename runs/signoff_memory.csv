# Expected peak memory of each sign-off run, its whole process tree, on the
# project's machine (15 cores, 47 GB), for make signoff's schedule
# (scripts/side_by_side.py). peak_gb is the measured peak with about 15%
# added and rounded up; make signoff fails if a run exceeds it by more than
# 15%. The runs of the derivative and its metal revision were not measured
# alone before this table was set, and take the eight-lane figure.
name,peak_gb,measured_gb,minutes,run
listowel_tre,12.0,10.41,66,r46
listowel_tre_140,12.0,10.20,66,r46
listowel_tre_6lane,12.0,,,
listowel_tre_6lane_eco,12.0,,,
