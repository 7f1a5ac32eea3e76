set ::so::vars [list "CORE_PERIOD" "625" "SIGNOFF_CORNER" "SS" "SIGNOFF_ROLE" "slow" "SIGNOFF_MODE" "func"]
