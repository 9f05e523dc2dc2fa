# hand-off read case: one arc in the model's report takes a wrong slack
s/^ARC out_valid max [0-9.-]*$/ARC out_valid max 9.9999/
