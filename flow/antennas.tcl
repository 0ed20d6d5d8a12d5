# The router's own antenna check reads a little under the sign-off one (a ratio of 202 passed here against
# the limit of 200), so diodes go in wherever a net comes within a tenth of the limit.
repair_antennas sg13g2_antennanp -ratio_margin 10
check_placement
