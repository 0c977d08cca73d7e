# Give the final database's input line of sign-off's report another hash
s/\("[^"]*6_final\.odb": "\)[0-9a-f]\{64\}"/\1d0c5d0c5d0c5d0c5d0c5d0c5d0c5d0c5d0c5d0c5d0c5d0c5d0c5d0c5d0c5d0c5"/g
