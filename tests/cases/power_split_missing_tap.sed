# Drop the central tap's power row
/^clock_tap\t/d
