# Change the first octet of the first output frame
2s/^ff$/fe/
