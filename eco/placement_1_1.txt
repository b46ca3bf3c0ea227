# written by make eco-digest (flow/placement_listing.tcl, then sha256sum) from the routed database of release 1.1 in run 012
instances 184427
digest cbfc5db0a8d1bf1bb8309118e4c62cf36956f0c40b4f1c7d519af580b3a5c3f7
