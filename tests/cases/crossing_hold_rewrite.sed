# a core reset drops the acknowledge even while the ring's request holds it up
s/^\( *\)acknowledge_q <= acknowledge_q && request_sync;$/\1acknowledge_q <= 1'b0;/
