# Reading the simulator's logs, apart from flow.mk so that a change here does not rebuild synthesis

# $(call sim_errors,LOG) prints a simulator log with each error or failed assertion on one line,
# "simulator error at TIME: FILE:LINE: MESSAGE (SCOPE)", and every other line as it stands. The
# simulator gives the time and scope on a line of their own after the message, and the scope of a
# named concurrent assertion ends in its label.
sim_errors = awk ' \
  held != "" { \
    line = $$0; \
    if (match(line, /^ +Time: +[0-9]+ +Scope: +/)) { \
      split(line, field, " +"); \
      print "simulator error at " field[3] ": " held " (" field[5] ")"; held = ""; next \
    } \
    print "simulator error: " held; held = "" \
  } \
  /^ERROR: / { held = substr($$0, 8); next } \
  { print } \
  END { if (held != "") print "simulator error: " held }' $(1)
