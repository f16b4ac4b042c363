# REFRESH_ALERTS one alert short
# Drop the alert of a codeword corrected after restores while REFRESH_THRESHOLD is one above its
# corrected count. The refresh test's check "alert after restores" is the one alert with that
# condition in the runs registers,refresh and refresh,registers with seed 7.
s/refresh_alerts <= refresh_alerts + {31'd0, refresh_event};/refresh_alerts <= refresh_alerts + {31'd0, refresh_event \& ~((status_restores != 4'd0) \& (refresh_threshold == status_corrected + 14'd1))};/
