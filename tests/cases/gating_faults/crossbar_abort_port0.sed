s/fifo_abort\[d\] <= word_abort\[d\];/fifo_abort[d] <= word_abort[d] \&\& (d != 0);/
