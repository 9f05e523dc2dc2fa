# hand-off read case: the LEF loses the pin out_valid, which its Liberty still has
/^  PIN out_valid$/,/^  END out_valid$/d
