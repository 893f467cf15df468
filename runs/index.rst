Layout runs
===========

Each run that decided something has a record in this folder. WNS and TNS are
setup at SS in functional mode; hold is the worst of SS and FF. Overflow is
global routing's, DRC the router's count.

============== ========== =============== ========= ========== ===== ======== ======= ==================
Run            Level      Stage reached   WNS (ps)  TNS (ps)   Hold  Overflow DRC     Cell area (um2)
============== ========== =============== ========= ========== ===== ======== ======= ==================
tile-place-1   crake_tile placement       0 (+48)   0          +0.3  not run  not run 2,063
tile-route-1   crake_tile sign-off        0 (+42.5) 0          +10.2 0        0       2,135
top-place-1    crake_oce  placement       -1,572    -1,154,300 +0.6  150,000  not run 8,028
top-place-2    crake_oce  placement       0 (+76)   0          -2.4  701      not run 4,208
top-place-3    crake_oce  placement       0 (+91)   0          +0.3  not run  not run 4,884
top-route-1    crake_oce  sign-off        0 (+123)  0          +10.1 0        0       4,853
release-1      both       sign-off        0 (+42.5) 0          +10.1 0        0       2,135 / 4,853
============== ========== =============== ========= ========== ===== ======== ======= ==================

Placement runs have ideal clocks, so their hold figures say little. The
routed figures are the sign-off command's, and 104 gcell edges of tile-route-1
cut into the router's reserve without any edge short of tracks.
