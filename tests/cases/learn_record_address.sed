# Write the completed request's destination into the older record, so the newest record keeps its start value
s/recent_destination\[0\] <= slot2_destination;/recent_destination[1] <= slot2_destination;/
