# SHA-256 of release 1.2's repaired database (commit 564cc26, run final-564cc26), which make eco rebuilds
ea3620277c25f67de59222eb5ca422cdf1dce20a0dd8084cc570b63ad192f608  build/flow/results/ihp-sg13g2/beardfish_dec/eco/6_final.odb
