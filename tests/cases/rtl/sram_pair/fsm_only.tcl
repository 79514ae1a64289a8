# NO STATE RECODING
# The canonicalize hook of run R7, kept to show the rtl check's miss.
setattr -set fsm_encoding {"none"} w:*
