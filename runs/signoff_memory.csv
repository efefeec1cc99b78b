# Peak memory of each sign-off run, its whole process tree, on the project's
# machine (15 cores, 47 GB), as scripts/side_by_side.py measures it; make
# signoff schedules the runs by it. A run missing here runs alone.
name,peak_gb,minutes,run
