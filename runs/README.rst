Run records
===========

``runs.csv`` holds one line for each run that reached a stage worth
recording. Each run that decided something has a short record beside it.
