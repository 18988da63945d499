# SHA-256 of the routed and final DEF of the release, written by make release-hashes
96dae0e6e2901a251fe18e665707259a157e0741897b8db481d30151976619e2  8_2_spare_route.def
d5747ac5588076db857079556ea7075c728fd6b327aff42740404797915e4860  6_final.def
