/^ *- @UNUSED@ /d
s/ ( @UNUSED@ [A-Z0-9]* )//g
