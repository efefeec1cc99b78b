# Peak memory of each sign-off run, its whole process tree sampled every
# 2 s, on the project's machine (15 cores, 47 GB), from make signoff of run
# r48 with two runs side by side; minutes are each run's own time there.
# make signoff (scripts/side_by_side.py) starts a run only when its peak
# fits into three quarters of the machine's memory beside the peaks of the
# runs still going, and fails if a run exceeds its peak by more than 15%.
name,peak_gb,minutes,run
listowel_tre,15.6,69.5,r48
listowel_tre_140,19.3,75.6,r48
listowel_tre_6lane,14.3,63.9,r48
listowel_tre_6lane_eco,14.2,70.3,r48
