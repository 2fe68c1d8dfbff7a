# The activation copies the shadow map without draining the PCs concerned (apply to model/murphi/messages.m)
s/  return activating \& forall p: pc_t do !affected(p) | drained(p) end;/  return activating;/
