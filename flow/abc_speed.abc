&get -n
&st
&syn2
&if -g -K 6
&synch2
&nf {D}
&put
buffer -p
upsize {D}
dnsize {D}
