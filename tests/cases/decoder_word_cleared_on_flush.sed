# Clear the page word register on a flush, which then reaches a register during reset
s/^        page_word <= page_read_data;$/        page_word <= flush ? 64'd0 : page_read_data;/
