bind egress_stream lb_first_word_monitor #(.STREAM(STREAM)) u_first_word (.*);
bind crossing_fifo lb_fifo_word_check #(.DEPTH(DEPTH)) u_word_check (.*);
