r28: release 1.1
================

Release 1.1 is commit ef16a1d. It holds the RTL, scripts and configurations of r27 (4b1a0e2),
the figures that r27 recorded in ``runs/signoff.csv`` (bf5b67e), and the views read-back fix
(ef16a1d), which no layout stage, report or sign-off check reads. The release runs read r27's
build folder from a fresh clone of ef16a1d, both at once with four jobs each. They have not ended
at this commit.
