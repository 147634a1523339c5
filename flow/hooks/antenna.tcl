# antenna repair on the global routes

# A margin of 30% below the ratios leaves room for the detailed routes, which run longer than the guides.
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
