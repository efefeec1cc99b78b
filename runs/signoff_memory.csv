# Peak memory of each sign-off run, its whole process tree sampled every
# 2 s, on the project's machine (15 cores, 47 GB): the higher of the peaks
# of make signoff in runs r48 and r49, two runs side by side in each, which
# differed by up to 25% between the two runs of one layout; minutes are that
# run's own time. make signoff (scripts/side_by_side.py) starts a run only
# when its peak fits into 80% of the machine's memory beside the peaks of
# the runs still going, and fails if a run exceeds its peak by more than 15%.
name,peak_gb,minutes,run
listowel_tre,17.9,69.6,r49
listowel_tre_140,19.3,75.6,r48
listowel_tre_6lane,17.9,55.3,r49
listowel_tre_6lane_eco,14.2,70.3,r48
