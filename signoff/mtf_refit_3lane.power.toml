# ============================================================================
# mtf_refit_3lane.power.toml: bump feed points of the derivative's die
# ============================================================================

# Written by make three-lane-bumps (scripts/bump_sources.tcl with
# BUMP_PITCH=40) from the power grid of the derivative's flow: a 40 um
# lattice with VDD and VSS in a checkerboard, three points across each
# bump's footprint on the M9 strap of its net.
[power]
sources.VDD = [
    ["M9", 7.600, 6.000],
    ["M9", 7.600, 10.000],
    ["M9", 7.600, 14.000],
    ["M9", 7.600, 86.000],
    ["M9", 7.600, 90.000],
    ["M9", 7.600, 94.000],
    ["M9", 47.600, 46.000],
    ["M9", 47.600, 50.000],
    ["M9", 47.600, 54.000],
    ["M9", 47.600, 126.000],
    ["M9", 47.600, 130.000],
    ["M9", 47.600, 134.000],
    ["M9", 87.600, 6.000],
    ["M9", 87.600, 10.000],
    ["M9", 87.600, 14.000],
    ["M9", 87.600, 86.000],
    ["M9", 87.600, 90.000],
    ["M9", 87.600, 94.000],
    ["M9", 127.600, 46.000],
    ["M9", 127.600, 50.000],
    ["M9", 127.600, 54.000],
    ["M9", 127.600, 126.000],
    ["M9", 127.600, 130.000],
    ["M9", 127.600, 134.000],
    ["M9", 167.600, 6.000],
    ["M9", 167.600, 10.000],
    ["M9", 167.600, 14.000],
    ["M9", 167.600, 86.000],
    ["M9", 167.600, 90.000],
    ["M9", 167.600, 94.000],
]
sources.VSS = [
    ["M9", 12.400, 46.000],
    ["M9", 12.400, 50.000],
    ["M9", 12.400, 54.000],
    ["M9", 12.400, 126.000],
    ["M9", 12.400, 130.000],
    ["M9", 12.400, 134.000],
    ["M9", 52.400, 6.000],
    ["M9", 52.400, 10.000],
    ["M9", 52.400, 14.000],
    ["M9", 52.400, 86.000],
    ["M9", 52.400, 90.000],
    ["M9", 52.400, 94.000],
    ["M9", 92.400, 46.000],
    ["M9", 92.400, 50.000],
    ["M9", 92.400, 54.000],
    ["M9", 92.400, 126.000],
    ["M9", 92.400, 130.000],
    ["M9", 92.400, 134.000],
    ["M9", 132.400, 6.000],
    ["M9", 132.400, 10.000],
    ["M9", 132.400, 14.000],
    ["M9", 132.400, 86.000],
    ["M9", 132.400, 90.000],
    ["M9", 132.400, 94.000],
    ["M9", 172.400, 46.000],
    ["M9", 172.400, 50.000],
    ["M9", 172.400, 54.000],
    ["M9", 172.400, 126.000],
    ["M9", 172.400, 130.000],
    ["M9", 172.400, 134.000],
]
