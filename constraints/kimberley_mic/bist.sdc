# bist runs both clocks at their functional periods with the test controls off, so it is timed as function
source [file join [file dirname [info script]] func.sdc]
