# SHA-256 of the routed and final DEF of the release, written by make release-hashes
43ba3533fe4671d6ce919a7e0b42789a45e8b1bcca0725fb605b2422debe7f8c  9_2_metal_route.def
7a92892dac57862774f4453e74428cc4b0449de4753c962e2be9ec074b2def13  6_final.def
