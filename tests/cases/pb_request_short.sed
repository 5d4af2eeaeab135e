s/^\( *assign pb_request = shift_on\) | shift_issued\( | window_busy;\)$/\1\2/
